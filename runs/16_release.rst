Release 1.1: make release on a clean checkout
============================================

``make release`` ran on a clean clone of commit b270136 with an empty build
folder, at four threads: ``make signoff`` (both revisions of both levels, the
whole sign-off of each with ``--release``, the own checks of both revisions),
then ``make handoff REVISION=base`` and ``REVISION=eco`` in the same clone.

Base revision
-------------

The base revision is rebuilt byte for byte and passes again, with the figures
of run 13::

    SIGNOFF PASS ldr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================  ==================  ==================
figure                      ldr_slice           ldr_top
==========================  ==================  ==================
setup WNS, SS               +24.8 ps            +77.0 ps
hold WNS, FF / SS           +16.0 / +34.6 ps    +10.7 / +36.9 ps
static drop, worse rail     0.42%               1.57%
power, workload at TT       128.6 mW            540.4 mW
mutants (all, control)      27/30, 19/20        28/30, 20/20
router violations           0                   0
==========================  ==================  ==================

Every own check of the base revision passed (flat timing, targets, scan shift,
four-state run, both proofs, floorplan).

ECO revision
------------

::

    SIGNOFF FAIL ldr_slice_eco (not signed off): 20 passed; failed: mutants, equiv, rtl, frozen,
        routing, lvs, slack, electrical, goals, record
    SIGNOFF FAIL ldr_top_eco (not signed off): 27 passed; failed: drc, slack, levels, record

The layout of this run is the first one that routes the patch's nets
globally before repair (run 15). It closes what release 1.0 missed on timing
and routing:

================================  =================  ==================
figure                            release 1.0        release 1.1
================================  =================  ==================
setup WNS, SS (sign-off)          -72.9 ps           +9.1 ps
hold WNS, FF (sign-off)           +12.1 ps           +11.3 ps
router violations, DRC, LVS       33, pass, 11       0, pass, pass
shorts
slew pins over 0.32 ns            4                  3
cells added / resized             1,758 / 824        1,114 / 159
cells moved                       247                452
mutants (all, control)            24/30, 19/20       24/30, 19/20
threshold next value (flow)       n/a                +39.1 ps
================================  =================  ==================

Routing, LVS and slack failed only on their pending rows, which no longer had
anything to hold (the rows leave the list). What failed in its own right:

- ``equiv`` and ``rtl``: the next state of ``u_discriminator.a4_reorder[0..3]``
  differs from the synthesized netlist and from the RTL. The derivation's
  rewired patch had passed its check on one set of random words; on two other
  sets it differs at ``a4_reorder[3]``. Commit 3abcab5 checks every patch on
  five sets and falls back to a plain copy of the changed cones, which passes
  all five (run 17).
- ``frozen``: one leaf buffer of the clock tree (``clkbuf_leaf_5__03862_``)
  moved by 0.054 um while repair made room beside a cell it sized. Commit
  c43f41f locks the tree's cells through repair.
- ``electrical``: three repair buffers with slews up to 0.44 ns on the routed
  wires.
- ``goals``: 1,273 cells added or resized against 1,000, and 452 moved against
  400. Repair shifted about 290 unchanged cells beside the ones it sized.
- ``mutants``: 24 of 30. One survivor inverts bit 7 of the halved depths
  (``over_half[7]``), which no case reached; the ``depth7`` phase of the
  ``ecn`` run now catches it (commit 3a57279). The others are those of run 14.
- The ECO top fails only on what it reads from the ECO slice: the slice's
  timing view, written from the flow's extraction, carries the flow's -12.9 ps
  on ``a4_reorder`` as a minimum period at ``u_slice0/clk`` (sign-off's own
  extraction of the slice reads +9.1 ps), and ``levels`` reads the slice's
  FAIL. The top's netlist, logic, ports and clock tree are unchanged (frozen
  passes), and its DRC is clean.
