Top, whole sign-off on the signed-off slice
===========================================

The top rebuilt on run 08's slice views and GDS (``make eco-top`` at four
threads, commit 53b1261), then judged by the whole sign-off run
(``signoff run signoff/ldr_top.toml --record``) after the slice's own run had
passed, and by the project's own checks.

A first attempt ran the top beside the slice's run. Its ``levels`` check
failed (``no run of its own has judged this GDS``), and its power and drop
left out the slices (26.2 mW, 0.83%), since the slice's run was not there when
it started. That run is not counted.

========================  ===============================================
figure                    value
========================  ===============================================
die                       359.1 x 258.4 um (1.39:1), 92,788 um2
channels                  9.94 um (columns), 9.72 um (rows)
placed cells              11,698 (5,778 logic), SLVT 9.7%
utilization               66.3% (slices and SRAMs included)
setup / hold              +41.8 ps (SS) / +9.3 ps
clk insertion / skew      510 ps / 28 ps at the top's flops
router violations         0; signals on M1 to M7, M8 and M9 supply only
power                     540.6 mW, 538.3 mW of it in the slices and SRAMs
static drop VDD / VSS     2.30% / 2.62% (limit 2.5%)
========================  ===============================================

The run fails ``ir`` on VSS alone; the other 28 checks pass, among them
``levels`` (the slice's passing run on this GDS), timing at every mode and
corner, ``clocks``, ``routing``, ``drc``, ``lvs``, ``gatesim``, ``equiv``,
``rtl``, ``crossings``, ``power`` and ``mutants``. The run printed
``SIGNOFF FAIL`` because the pending row for the drop was written while it ran;
with that row the verdict is OPEN.

::

  fail drop/VSS: 2.624 % (at most 2.5), 18.4 mV at u_slice2 (72.095, 55.62)

The drop peaks inside slice 2, which the top feeds over M6 straps onto its M5
pins; each slice draws its own run's 128.6 mW, most of it in the register
files. Against run 07 the top's drc markers are gone with the slice's route,
and VDD now passes. The row is in ``signoff/pending``. Next: wider M6 and M7
straps over the slices, judged with ``--only power,ir``.

Own checks on the same layouts: flat timing gives setup +3.8 ps at SS and
hold +33.4 ps at SS and +9.6 ps at FF in the functional mode, and passes in
shift mode (paths inside the slices, across their edges and in the top); the
slices' flops sit 14 to 23 ps before the top's at SS and 2 to 7 ps after at
FF. Scan shift passes through all 68 chains, both equivalence proofs pass, the
floorplan and target checks pass.
