Release 1.6: make release on a clean checkout, with the RTL repairs
===================================================================

``make release`` ran on a clean clone of commit 338b274 with an empty build
folder, at four threads: ``make signoff`` (both revisions of both levels at
1.05 GHz and the base revision at 1.10 GHz, each built from RTL, the whole
sign-off of each with ``--release``, and the own checks of all three), then
``make handoff REVISION=base``, ``REVISION=eco`` and ``REVISION=fast`` in the
same clone. It took 2 hours 5 minutes, with CI running beside it for most of that time. It ends with make's error, because the 1.10 GHz grade
fails.

::

    SIGNOFF PASS ldr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldr_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF FAIL ldr_top_fast (not signed off): 2 passed; the layout checks fail with no fast top layout
    SIGNOFF FAIL ldr_slice_fast (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood where no locked copy of the targets lies beside it, so ``lock`` had
nothing to compare and was not applicable. The same files passed ``lock`` in
the record runs of run 27 and in ``signoff lock`` from the project's own
checkout (15 locked files, no pending row outside the locked list).

The 1.05 GHz grade
------------------

The layouts are run 27's, byte for byte (the final DEF and netlist of the
slice, the ECO slice and the top were compared), and sign-off's ``record``
passes on all four levels.

=====================================  ===================  ===================  ===================  ===================
figure                                 ``ldr_slice``        ``ldr_slice_eco``    ``ldr_top``          ``ldr_top_eco``
=====================================  ===================  ===================  ===================  ===================
setup WNS, SS, 952 ps                  +17.7 ps             +17.1 ps             +62.9 ps             +63.0 ps
hold WNS, SS                           +31.3 ps             +31.4 ps             +28.7 ps             +28.7 ps
hold WNS, FF                           +10.3 ps             +10.2 ps             +8.8 ps              +8.8 ps
static drop (VDD, VSS)                 0.40%, 0.42%         0.40%, 0.42%         1.36%, 1.57%         1.36%, 1.57%
power, workload at TT                  128.8 mW             128.9 mW             541.2 mW             541.6 mW
mutants                                27/30, 18/20         26/30, 18/20         28/30, 20/20         28/30, 20/20
coverage, lines and branches           100%, 100%           100%, 100%           99.7%, 100%          99.7%, 100%
router violations, DRC, LVS            0, pass, pass        0, pass, pass        0, pass, pass        0, pass, pass
=====================================  ===================  ===================  ===================  ===================

From the slice's report::

    PASS  slack        36 of 36 items passed, 633 s
    PASS  bench        16 of 16 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1768 s
    PASS  mutants      2 of 2 items passed, 1966 s
    PASS  record       17 of 17 items passed, 0 s

and the top's::

    PASS  power        4 of 4 items passed, 1361 s
            note: each ldr_slice counts with the 128.8 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Every own check of the 1.05 GHz grade passes in this build: flat timing
(setup +11.1 ps at SS, hold +8.7 ps at FF, both modes), the targets, scan shift
through every chain of both levels, the four-state runs, equivalence of both
levels' final netlists, the floorplan, the state-cone and stamp proofs, and the
ECO revision's set (patched model, equivalence, scan shift, four-state runs on
the patched RTL and the ECO netlist, the 8- and 4-lane benches, flat timing,
state cone, frozen floorplan). Of the 1.10 GHz grade's own checks, the slice's
four-state netlist run, the slice's equivalence and the floorplan pass; flat
timing, the targets, scan shift and the top's equivalence fail, since there is
no fast top.

The 1.10 GHz grade
------------------

The grade was built from the repaired RTL and bench. The fast slice meets
909 ps: setup +12.8 ps, hold +11.3 ps at FF and +38.5 ps at SS, 65.2% of the
core (4,523.6 um2 of cells), 133.2 mW, drop 0.43%. Its bench, coverage (100%,
100%), mutants (27 of 30, 18 of 20) and gate-level runs pass, the random run
with seed 11 among them, so the four pending rows of the bench defect had
nothing under them and failed, and ``record`` failed on the cell area and the
excepted endpoints, whose recorded figures are release 1.5's. The pending rows
were taken out after this run (commit 195292e).

The fast top stopped in its route stage::

    [INFO LPN-0116] The worst path runs from ack_data[294] to u_slice3/ack_data[54], with slack -20.447.
    Error: route.tcl, 52 setup misses by 20.4 ps on global routes

The event inputs into the slices were the fast top's weak point in release 1.5
(+4.3 ps at sign-off). The top's sign-off then had no layout to judge, and the
grade's hand-off has no top. Nothing more was done at this grade, which the
repairs did not aim at.

Hand-off
--------

``make handoff REVISION=base`` gave 37 files and ``REVISION=eco`` 59. The fast
grade's hand-off stopped at the top's GDS, which was not built.
