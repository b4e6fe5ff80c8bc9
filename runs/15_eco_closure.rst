ECO revision: threshold structure, derivation and confined layout
================================================================

Release 1.0 left the ECO slice at -72.9 ps of setup, 33 router markers and
2,582 cells added or resized. The RTL patch, the derivation and the layout
stage were reworked, and the slice was laid out twice on the routed base
before the release run. All runs are at four threads on the base layout of
release 1.0, which ``make`` rebuilds byte for byte. Timing is the flow's own
report at SS (FF for hold) with 30 ps of setup uncertainty; sign-off's figures
of the last layout are in run 16.

Threshold structure
-------------------

Release 1.0 chose the step and its bounds one cycle ahead, for the event
entering A3, so at distance 1 the choice waited for the ECN EWMA of the ACK
ahead. The patch now leaves the base threshold cone in place and keeps its
result as a net (``thr_full``, ``over_full``). Beside it, the halved sums are
formed from ``a3_thr`` and ``a4_thr`` (both registers) with ``THR_STEP >> 1``
and the held bounds ``half_floor`` and ``half_ceiling``, the fraction before
the ACK (``a4_ecn_frac`` on a bypass hit, else ``a3_ecn_frac``) is compared
with ECN_LIMIT, and the raise decision ANDed with that compare selects the
halved result in front of ``a4_thr`` and ``a4_over_whole``. The loop gains one
2:1 select, and the rule of the interface note is kept exactly.

The same idea put the masks of ``a3_deep`` and ``a4_hole_depth`` behind nets
that keep the base function, so that the derivation reuses the base cones.

=====================================================  ==========  =========
patch form                                             new cells   removed
=====================================================  ==========  =========
release 1.0 (choice one cycle ahead)                   711         290
late select, halved sums per bypass case               1,127       641
base cones kept as nets, halved sums per case          814         277
one halved sum after the bypass choice                 586         227
halved sums from both registers, kept apart            643         236
the same, synthesis in reach of the clock              665         246
=====================================================  ==========  =========

Each row adds the 72 new flops. The hand count is about 450 cells. The
derivation copies more mainly in the reordering cone (about 210 cells), where
the mask sits at the candidates, ahead of the priority pick and the depth sum,
and in inverters where a base net had only the complement (about 120).

The one-adder form put ``a3_hit``'s buffer tree in front of a ripple sum
(-374 ps at placement), so the sums are formed from both registers and kept
apart. Synthesis of the ECO then still built the new cones for 1,125 ps: five
groups of base paths that it can't meet (closed by layout repair in the base)
made it relax the whole clock (FLOW-042). Its constraints now leave those paths
out (``sdc/ldr_slice_eco_synth.sdc``), and it meets 952 ps with 14 ps to spare.
The netlist serves only as a source of the changed cones.

Layout
------

- Placement. A new cell starts at the mean of its inputs' drivers and its
  outputs' loads. Each base net that the patch reuses may give way to a net of
  the same function whose driver lies nearer (the rotator had taken a
  repeater's net across the die, -2,178 ps before repair). Cells then spread
  to bins of 20 rows where the patch takes at most a third of the free area,
  within three bins of the mean (with twelve, the halved bounds went 30 um
  across a filter macro). Macro halos, channels and mouths are held as hard
  blockages during legalization. Hold buffers and scan links are no longer
  taken as sources.
- Repair. After the patch, repair may change only the new cells, the drivers
  of the touched nets and those nets. The new cells are repaired first, the
  drivers only after. The base revision's whole-layout repair stage no longer
  runs on the ECO; a confined stage on the extracted wires follows, with the
  same rule, and stops if a cell outside the patch changed.
- Route. The touched nets are routed incrementally, with clean-up rounds on
  the nets named in the markers.

Runs
----

==========================  ===========  ========  =======  =======  ======  ===========  ===========  =========  ===========
layout                      patch cells  added     resized  removed  moved   markers      setup SS     hold FF    threshold
                                                                             first, left  (ps)         (ps)       (ps)
==========================  ===========  ========  =======  =======  ======  ===========  ===========  =========  ===========
base (release 1.0)          n/a          n/a       n/a      n/a      n/a     0            +24.8        +16.0      +95.7
15a: placement estimates    586 + 72     976       202      253      293     30, 0        -44.2        +11.0      -2.0
15b: two-step repair        665 + 72     959       32       246      176     65, 0        -105.7       +10.0      -25.5
==========================  ===========  ========  =======  =======  ======  ===========  ===========  =========  ===========

Added, resized, removed and moved count every cell of the final layout against
the base. Markers are those of the repair stage's route and after its
clean-up; the patch's own route converged to 0 in 15a and to 83 in 15b, which
one clean-up round took to 0. 15a rerouted 2,954 nets, 15b 3,106.

Both layouts fixed their timing on placement estimates, which on the new cones
came out 80 to 170 ps faster than the extracted wires: 15a read +8.7 ps before
routing and -82.5 ps after, 15b +2.4 and -166.8. The worst paths of 15b ran
from ``thr_step`` through the halved bounds' subtractor, whose cells had been
spread 30 um away across ``u_filter_m0``, and from the register bridge's
address through the ECN_LIMIT read-back. The repair on the routed wires can
only size cells there and stopped at -17 ps (15a) before its own reroute cost
another 27 ps.

The layout of run 16 therefore routes the touched nets globally first and
repairs on those routes. On the patch of 15b that read -625 ps before repair
and +3.9 ps after, with 2 slew misses left, at the cost of 365 repair cells
(1,102 added in all), so the bound of 1,000 cells changed is not met that way.

Open after these runs
---------------------

- The disturbance stays above 1,000 cells changed whenever timing is met. The
  patch alone is 737 cells, and the repair of the new cones takes 150 to 370.
- Only the sign-off run of the release (run 16) judges the last layout.
