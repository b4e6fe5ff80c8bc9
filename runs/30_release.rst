Release 1.7: make release on a clean checkout, with the register reset sweeps
============================================================================

``make release`` ran on a clean clone of commit 5395a3a with an empty build
folder, at four threads: ``make signoff`` (both revisions of both levels at
1.05 GHz and the base revision at 1.10 GHz, each built from RTL, the whole
sign-off of each with ``--release``, and the own checks of all three), then
``make handoff REVISION=base``, ``REVISION=eco`` and ``REVISION=fast`` in the
same clone. It took 2 hours 10 minutes, with CI running beside it for the
first 51 minutes. It ends with make's error, because the 1.10 GHz grade fails
as in release 1.6.

::

    SIGNOFF PASS ldr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL ldr_slice_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ldr_top_fast (not signed off): 6 passed; the layout checks fail with no fast top layout

The clone stood beside the locked copy of the targets this time, so ``lock``
ran and passed on all four, which accounts for the one check more than in
release 1.6.

What changed
------------

Only the benches, the own checks and CI (run 29): the slice bench's register
reset sweep and the top bench's phase at the end of ``reset_reg``. The RTL,
constraints and flow are release 1.6's, and so are the layouts. The final DEF
and netlist of the slice, the ECO slice, the top and the ECO top are byte for
byte those of release 1.6, and the two GDS files differ only in their date
records.

=====================================  ===================  ===================  ===================  ===================
figure                                 ``ldr_slice``        ``ldr_slice_eco``    ``ldr_top``          ``ldr_top_eco``
=====================================  ===================  ===================  ===================  ===================
setup WNS, SS, 952 ps                  +17.7 ps             +17.1 ps             +62.9 ps             +63.0 ps
hold WNS, SS                           +31.3 ps             +31.4 ps             +28.7 ps             +28.7 ps
hold WNS, FF                           +10.3 ps             +10.2 ps             +8.8 ps              +8.8 ps
static drop, worse rail                0.42%                0.42%                1.57%                1.57%
power, workload at TT                  128.8 mW             128.9 mW             541.2 mW             541.6 mW
mutants                                27/30, 18/20         26/30, 18/20         28/30, 20/20         28/30, 20/20
coverage, lines and branches           100%, 100%           100%, 100%           99.7%, 100%          99.7%, 100%
=====================================  ===================  ===================  ===================  ===================

The mutant survivors are release 1.6's, one for one; the new phases caught no
mutant that the older runs missed. The sign-off bench ran with the new phase in
every revision and at gate level::

    PASS  bench        16 of 16 items passed, 1350 s      (ldr_slice)
    PASS  gatesim      24 of 24 items passed, 1928 s
    PASS  gatesim      24 of 24 items passed, 1519 s      (ldr_top)
    PASS  mutants      2 of 2 items passed, 2868 s
    PASS  record       17 of 17 items passed, 0 s

Own checks
----------

Every own check of the 1.05 GHz grade passed, the new sweep among them::

    PASS reg-reset-slice
    PASS reg-reset-eco
    reg_reset: 300 cases, 5076 transfers, 0 cases failed
    REG_RESET PASS at clk 50 ns

The 1.10 GHz grade's own checks fail where they need the fast top (flat
timing, targets, scan shift, the top's equivalence), and pass on the slice.

Hand-offs
---------

Base 38 files and ECO 60, with the same file lists as release 1.6. They differ
from release 1.6's in the GDS date records, the manifests and the ECO's copies
of ``eco/bench.patch``, ``eco/README.rst`` and ``eco/eco.mk``. The fast
hand-off stops at the missing fast top.

CI
--

``.ci/run`` (``env -i``, empty HOME, the system folders' PATH) on a clean clone
of 5395a3a: 49 passed, 0 failed, 51 minutes, beside the release. The three
new steps::

    PASS reg_reset_slice (21 s)
    PASS reg_reset_slice_bad_input (2 s)
    PASS reg_reset_eco (23 s)

Not run
-------

The 1.10 GHz grade was rebuilt but not worked on; its top still stops in its
route stage 20.4 ps short at 909 ps.
