Release 1.2: make release on a clean checkout
=============================================

``make release`` ran on a clean clone of commit 9eca1a4 with an empty build
folder, at four threads: ``make signoff`` (both revisions of both levels, the
whole sign-off of each with ``--release``, the own checks of both revisions),
then ``make handoff REVISION=base`` and ``REVISION=eco`` in the same clone. It
took 1 hour 56 minutes. The layout stages of the ECO slice ran in the order
that ``flow/eco/eco.mk`` scripts, with no stop or restart by hand.

The ECO hand-off of that run lacked three of the ECO's own scripts (repair
rounds, keep-outs, last fixes), since its file list named the scripts one by
one. Commit dfdd2d6 takes every ECO script and the ECO synthesis constraints,
and ``make handoff REVISION=eco`` was run again in the same clone on commit
bd4fb3f, which changes no input of any layout or view stage (47 files in place
of 43; the manifest names that commit).

Base revision
-------------

The base revision is rebuilt byte for byte (netlists and DEF files equal those
of release 1.1; the GDS files differ only in the date fields of their library
and cell headers) and passes again with the figures of release 1.0::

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

ECO revision
------------

The ECO slice's layout is that of run 19: its netlist and DEF equal those of
the development build of run 19, which had been reached by stopping and
restarting the repair rounds by hand. The scripted stage took the same turns:

- round 1 on the routed wires lost setup slack (-37.0 ps to -86.8 ps), so it
  ran again with slews and hold only (-46.4 ps);
- round 2 added cells and left 448 router violations after four clean-up
  rounds (422, 304, 424 and 2,010 markers on the way), and the first round's
  layout stayed;
- the last fixes (8 buffer bypasses, SLVT twins of 2 slew-pin drivers and of 5
  registers that launch late paths) took the flow's setup to +0.1 ps.

Stage times: derivation 51 s, patch placement, repair on global routes and
first route 856 s, round 1 386 s, round 1 again 177 s, last fixes 14 s.

=============================================  ======================  =====================
figure                                         flow                    sign-off
=============================================  ======================  =====================
patch                                          666 cells, 72 flops
cells added / removed / resized / moved        1,147 / 247 / 103 / 81  1,148 / n/a / 110 / 88
nets rerouted                                  3,193
router markers, first route / after clean-up   88 / 0 (one round)      0
setup WNS SS, base / ECO                       +15.7 / +0.1 ps         +24.8 / +17.0 ps
hold WNS FF, base / ECO                        +16.0 / +11.6 ps        +16.0 / +11.7 ps
hold WNS SS, base / ECO                        +39.0 / +29.5 ps        +34.6 / +26.8 ps
threshold next value, ECO                      +39.5 ps
=============================================  ======================  =====================

The flow's counts are taken before the last fixes, which swap 7 cells for
their SLVT twins (the 7 more resized at sign-off). Sign-off also counts one
more cell added and 7 more moved, which this record does not trace.

::

    SIGNOFF FAIL ldr_slice_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
        fail eco_cells_changed: 1258 (at most 1000)
    SIGNOFF FAIL ldr_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
        fail ldr_slice: build/signoff/ldr_slice_eco/report.json says FAIL
        min_period/func/SS pass 4.6e-05 ns (at least 0), u_slice0/clk

With the release bars a pending row does not turn a failure into an open
item, so each revision's one open item reads as FAIL here. Nothing else
failed:

================================  ==================  ==================
figure                            ldr_slice_eco       ldr_top_eco
================================  ==================  ==================
setup WNS, SS                     +17.0 ps            +77.0 ps; minimum
                                                      period at the
                                                      slice's clock pin
                                                      +0.05 ps
hold WNS, FF / SS                 +11.7 / +26.8 ps    +5.2 / +31.8 ps
static drop, worse rail           0.42%               1.57%
power, workload at TT             128.9 mW            541.7 mW
mutants (all, control)            26/30, 19/20        28/30, 20/20
cells added / resized / moved     1,148 / 110 / 88    0 / 0 / 0
router violations, DRC, LVS       0, pass, pass       0, pass, pass
equivalence, RTL proofs, frozen   pass                pass
================================  ==================  ==================

Own checks, each run in full: flat timing, target checks, scan shift, the
four-state run and both proofs of the base revision, the floorplan check;
for the ECO revision the models, the proof of its slice netlist against the
patched RTL, scan shift, the four-state runs on the RTL and on the netlist,
the 8- and 4-lane benches, flat timing and the frozen outline. All passed.

Hand-off: ``build/handoff/base`` (34 files, commit 9eca1a4) and
``build/handoff/eco`` (47 files, commit bd4fb3f), each with a manifest of
checksums. The pin order of each edge matches each level's abstract (307 pins
of the slice, 852 of the top).

The bound on changed cells
--------------------------

What the ECO slice adds, by the names that the stages give their cells:

====================================================  =======
cells added                                           count
====================================================  =======
patch logic left in place (``eco_*``)                 487
new flops                                             72
cones that repair rebuilt (``remap*``), in place of   285
179 patch cells
buffers for setup (``rebuffer*``): on base nets that  246
feed the patch 158, on the patch's own nets 88
slew buffers                                          39
hold buffers                                          19
====================================================  =======

The patch's cones, by the changed registers they feed (cells shared by
several cones counted in each):

==========================  =======  =========
cone                        cells    its own
==========================  =======  =========
``a4_reorder``              241      241
``a4_over_whole``           123      31
``a4_thr``                  113      21
``a1_ecn_slot`` (rotator)   69       69
``a4_hole_depth``           64       64
``rdata_hold_q`` (read)     63       52
others (6 registers)        96       85
==========================  =======  =========

The reordering depth's cone is a third of the patch for a 4-bit register: the
mask sits at the candidates, ahead of the priority pick, the depth sum and
the select, so each of them is copied; the base has no net to reuse behind
the mask.

One more structure was tried at the derivation, on this release's commit: the
compare with ECN_LIMIT choosing between the full and the halved rising result
of each bypass case inside the base's AND-OR (the raise decision keeping its
place, so that the late path gains no select, and the function unchanged,
since the opening, raise, lower and hold terms exclude one another). The
derivation then copied 1,019 cells and removed 525: the base has no net that
carries the full step's rising result, so the copy reaches into the raise
sums and the depth shifts of both cases. That patch alone, with its 72 flops,
is over the bound, so it was dropped without a layout.

The attempts on the bound, each recorded:

=========================================================  =======  ======================
attempt                                                    run      cells changed
=========================================================  =======  ======================
repair confined to the patch, on its global routes         15b, 16  1,273 (1,114 + 159)
plain copy, clock tree locked (route not closed, -7.3 ps)  17       1,145 added, 0 resized
base locked through repair, then freed for the residue     19, 20   1,258 (1,148 + 110)
the same with a 45 ps aim (global routes, -21 ps)          19       738 + 287 added
compare ahead of the raise select (derivation only)        20       1,019-cell patch
=========================================================  =======  ======================

Three of them aimed at the bound itself: the patch forms of run 15 (586 to
1,127 cells) with the repair confined to the patch, the locked base of run 19
with its repair aims, and the compare ahead of the raise select above. The
best figure with timing met is 1,258 (runs 19 and 20).

Whenever timing is met the count stays between 1,100 and 1,300: the patch
is 738 cells, and the repair of the new cones on the frozen base adds 290 to
490. The row ``ldr_slice_eco:goals:eco_cells_changed`` stays in
``signoff/pending``, and the ECO revision is not signed off.
