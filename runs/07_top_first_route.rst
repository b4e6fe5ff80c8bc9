Top, first route and whole sign-off
===================================

The first full-size run of the top to GDS, with the slices as hardened blocks
taken from run 06's views and GDS, built by ``make eco-top`` from commit
6fdc29c at four threads, then judged by the whole sign-off run
(``signoff run signoff/ldr_top.toml --record``) and the project's own checks.

========================  ===============================================
figure                    value
========================  ===============================================
die                       359.1 x 258.4 um (1.39:1), 92,788 um2
channels                  10.15 um (columns), 9.72 um (rows)
placed cells              12,179 (5,785 logic), SLVT 6.2%
utilization               66.3% (slices and SRAMs included)
setup / hold              +32.3 ps (SS) / +8.9 ps
clk insertion / skew      466 ps / 24 ps at the top's flops
slices' flops             -2.5 to +8.5 ps off the top's mean at SS
router violations         0; signals on M1 to M7, M8 and M9 supply only
power                     539.9 mW (each slice at its own run's 128 mW)
static drop VDD / VSS     2.57% / 2.87% (limit 2.5%)
========================  ===============================================

The verdict is FAIL on ``ir``, ``drc`` and ``levels``; the other 26 checks
pass, among them timing at every mode and corner, ``clocks``, ``routing``,
``lvs``, ``gatesim``, ``equiv``, ``rtl``, ``crossings`` and ``mutants``.

::

  fail drop/VDD: 2.5723 % (at most 2.5), 18 mV at u_slice1 (221.148, 163.62)
  fail drop/VSS: 2.8744 % (at most 2.5), 20.1 mV at u_slice2 (74.508, 55.62)
  fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (31.67, 69.13) in ldr_top, (31.67, 177.13) in ldr_top, ...
  fail ldr_slice: build/signoff/ldr_slice/report.json says FAIL

The drop peaks inside the slices, which the top feeds over M6 straps onto
their M5 pins, and the slices' power is set by the register files (run 06).
The V4 markers lie at the same place in every slice copy, 31.67 um from the
west edge of slices 0 and 2: they are the slice's router violations, on
windows that the slice's own deck run did not sample.

Own checks on the same layouts: flat timing (both netlists, the top's SPEF and
each slice's by path) gives setup +2.2 ps at SS and hold +19.8 ps at SS and
+9.3 ps at FF in the functional mode, and passes in shift mode; scan shift
passes through all 68 chains (16 per slice and the top's 4); both equivalence
proofs pass; the target checks pass (channels, aspect, SLVT, clock balance
within 17 ps at FF and 9 ps at SS across levels, request latency 11). Clock-pin
slew is not judged by the own check, since neither SDC limits it; sign-off's
``clocks`` check holds it to 60 ps (27 ps measured).
