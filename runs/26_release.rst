Release 1.5: make release on a clean checkout, three grades
============================================================

``make release`` ran on a clean clone of commit 5db71de with an empty build
folder, at four threads: ``make signoff`` (both revisions of both levels at
1.05 GHz and the base revision at 1.10 GHz, each built from RTL, the whole
sign-off of each with ``--release``, and the own checks of all three), then
``make handoff REVISION=base``, ``REVISION=eco`` and ``REVISION=fast`` in the
same clone. It took 1 hour 22 minutes and ended with make's error, because the
two fast levels fail their release bars on the bench defect below.

::

    SIGNOFF PASS ldr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL ldr_slice_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ldr_top_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

The 1.05 GHz grade
------------------

Both revisions repeat release 1.4. ``check-grade`` finds the synthesized
netlists and the final layouts and netlists of both revisions equal to
release 1.4's, byte for byte (13 files), and sign-off's ``record`` passes on
every level. Setup and hold at sign-off: base slice +20.4 ps and +10.4 ps (FF),
ECO slice +20.1 and +10.6 ps, base top +72.7 and +2.6 ps, ECO top +73.8 and
+2.2 ps, as in run 24.

The 1.10 GHz grade
------------------

==============================  ==================  ==================
figure                          ``ldr_slice_fast``  ``ldr_top_fast``
==============================  ==================  ==================
setup WNS, SS, 909 ps           +14.9 ps            +4.3 ps
hold WNS, SS                    +33.5 ps            +32.0 ps
hold WNS, FF                    +10.7 ps            +7.8 ps
static drop                     0.43%               1.62%
power, workload at TT, 1.1 GHz  133.0 mW            558.7 mW
cell area                       4,382.7 um2         1,921.5 um2
utilization                     64.0%               66.3%
SLVT share                      25.7%               10.2%
router violations, DRC, LVS     0, pass, pass       0, pass, pass
==============================  ==================  ==================

From the fast slice's report (the top's reads the same, with ``levels``
failing on the slice's run)::

    PASS  routing      6 of 6 items passed, 234 s
    PASS  slack        36 of 36 items passed, 466 s
    FAIL  bench        15 of 16 items passed, 651 s
            fail run/test=random,seed=11: BENCH FAIL: edge 9903 port 2: request type 2 path 221 psn e7b746
            bitmap 0001 srtt_log 6, expected type 2 path 224 psn 1bc492 bitmap 0003 srtt_log 6 from edge 8339
    PASS  power        4 of 4 items passed, 691 s
    PASS  ir           2 of 2 items passed, 904 s
    PASS  drc          3 of 3 items passed, 938 s

Flat timing across the hierarchy gives +11.5 ps of setup at SS and +9.2 ps of
hold at FF in functional mode, and passes in shift mode. The fast top's worst
path at sign-off is ``ack_valid[3]`` into ``u_slice3`` (input delay 430 ps
from the top's mean register arrival, 88 ps of wire and buffers to the slice's
pin, 33.9 ps of the slice view's setup arc).

The failing items are the bench's random run with seed 11 and the three checks
that rerun it: ``bench``, ``coverage`` and ``mutants`` stop on it, and
``gatesim`` fails it on both netlists. The top's ``levels`` fails because the
slice's run does. The cause is in the locked bench (``tb/README.rst``, section
Known defect). The checker keeps a path whose requests a register write has
made uncertain loose for 1000 cycles after the path closes, and the top held
the slice's probe, which has the model's own type, PSN, bitmap and
``srtt_log``, longer than that in its queue. A sweep of seeds 11 to 50 fails 3
runs at 952 ps and 2 at 909 ps in the same way, and a trial copy of the bench
with the window tied to the port's output order passed all 80. All the rows
stand in ``signoff/pending``.

Own checks
----------

Every own check of all three grades passes in the same run::

    PASS flat-timing        PASS model-eco            PASS flat-timing      (fast)
    PASS check-targets      PASS equiv-eco-slice      PASS check-targets    (fast)
    PASS scan-shift         PASS scan-shift-eco       PASS scan-shift       (fast)
    PASS xprop              PASS xprop-eco            PASS xprop-netlist    (fast)
    PASS equiv-slice        PASS xprop-eco-netlist    PASS equiv-slice      (fast)
    PASS equiv-top          PASS lanes-eco            PASS equiv-top        (fast)
    PASS check-floorplan    PASS flat-timing-eco      PASS check-floorplan  (fast)
    PASS state-cone         PASS state-cone-eco
    PASS stamp-proof        PASS check-frozen-eco
                            PASS check-grade

After the release, the bad inputs of the checks that read the fast grade's
netlists were run on the same build (``make fast-scan-shift-bad
fast-xprop-netlist-bad fast-equiv-slice-bad``), and each failed as it must::

    SCAN_SHIFT_BAD PASS (the check fails on both planted faults)
    XPROP_BAD PASS (the check fails on the removed reset)
    EQUIV_SLICE_BAD PASS (the proof fails on the changed gate)

Hand-off
--------

``make handoff`` wrote 37 files for the base revision, 58 for the ECO revision
and 37 for the fast grade, whose constraints and timing views are at 909 ps.

CI and what was not checked
---------------------------

CI (``.ci/run``, empty HOME, the system's PATH) passed on a clean clone of the
same commit, 47 steps in 30 minutes. Its runs of the fast levels' lock, design
and bench checks end open on the pending bench rows. The fast grade's pictures in
``doc/images`` were drawn from this build with ``make fast-image-slice
fast-image-top`` after the release had ended. The fast grade's ECN revision and
its late ECO spares were not built. Mutants and coverage of the fast grade have
no figure, since both runs stop on the failing bench run; its RTL is the base
revision's, whose scores are signed off in ``ldr_slice`` and ``ldr_top``.
