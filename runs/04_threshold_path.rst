Threshold next-value path
=========================

Run 01 left the threshold's next-value path (``u_discriminator.a4_thr``) with
24 ps of setup slack after placement, against the 50 ps that the plan keeps
after routing for the ECN-aware revision. The path ran from the A4 state
registers through the late bypass, the acknowledged mask, the hole depths and
the compare against the threshold, and then through the step and clamp.

Cause. The bypass choice (``a3_hit``) sat in front of every step, so the
whole update waited for the A4 registers and the bypass mux. The hole depths
were compared against the threshold's full value, and the clamp followed the
add.

Fix, in ``ldr_discriminator``, ``ldr_filter`` and ``ldr_slice_pkg``:

* the event kind, the acknowledged mask and the fresh mask are formed for both
  bypass cases from their own registers, and ``a3_hit`` only picks;
* the ACK distance is tested against the window for every advance of the ACK
  ahead, so the advance only picks a finished compare;
* the hole depths against the whole part of the threshold are registered as
  ``a4_over_whole``, and the threshold's next value is formed from that
  register, so the compare and the step fall into separate cycles;
* the filter's spread clamps both differences before the sign picks.

The threshold step now reaches the loop one cycle later. A write to
``THR_MIN``, ``THR_MAX``, ``THR_INIT``, ``THR_STEP`` or ``THR_DECAY`` then
takes effect one cycle later, which the interface note allows (ACKs within ten
cycles of a write may see either value).

Results, slice placement at SS with scan flops, 5% derates and 30 ps setup
uncertainty (CI run on this change):

=============================  ==============  ===============
figure                         run 01          this run
=============================  ==============  ===============
placed cells                   28,288          30,875
utilization                    61.8%           62.8%
core (um)                      128.8 x 94.0    130.9 x 94.0
setup WNS / TNS                +4.2 ps / 0     +10.3 ps / 0
``a4_thr`` setup slack         24.4 ps         over 90 ps
``a4_over_whole`` setup slack  (new)           51.4 ps
SLVT                           22.0%           22.0%
=============================  ==============  ===============

``a4_thr`` is not among the 200 worst endpoints of the clock (the 200th has
90.7 ps). The worst paths are now the A3 spread registers::

  u_filter.a3_spread[98]$_DFF_P_/D          873.65  863.32   10.33 (MET)
  u_discriminator.a4_over_whole[10]$_DFF_P_/D 880.94 829.54  51.40 (MET)

All twelve bench runs pass, and a cycle compare of the new discriminator
against the old one on the bench's traffic found no difference other than the
one-cycle delay of register writes. Mutants: 27 of 30 and 19 of 20 at the top,
28 of 30 and 19 of 20 at the slice. Coverage: 99.7% of lines and 100% of
branches. The margin after routing is judged in the routed runs.
