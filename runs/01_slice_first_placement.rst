Slice, first placement
======================

The first full-size run of the slice through placement, on the RTL of commit
2e6f09a with the ready-output fix, at the slow corner (SS, 0.63 V, 100 C) with
scan flops, clock gates, 5% derates (10% on the register files) and 30 ps of
setup uncertainty.

========================  ==================
figure                    value
========================  ==================
synthesized cells         24,488
placed cells              28,288 (3,476 taps)
core                      128.844 x 93.960 um (1.37:1)
utilization               61.8%
SLVT / LVT                22.0% / 28.9%
setup WNS / TNS           +4.2 ps / 0
hold (ideal clocks)       +10.8 ps
global route overflow     none after 7 rounds
========================  ==================

The worst paths are the filter's A4 updates and the A3 sample-order matrix::

  u_filter.a3_spread[110]$_DFF_P_/D   required 876.46  arrival 872.26  slack 4.20
  u_filter.a4_rttvar[13]$_DFF_P_/D    required 879.80  arrival 873.55  slack 6.25
  u_discriminator.a4_thr[2]$_DFF_P_/D required 882.28  arrival 857.87  slack 24.41

Diagnosis. The timing as a whole is met, but the threshold's next-value path
has 24 ps, against the 50 ps that the plan keeps after routing for the
ECN-aware revision. Placement repair stops at zero slack, so that path gets no
margin of its own.

Fix. The threshold's next value is restructured in the RTL so that its adds
and clamps are formed for both candidate thresholds ahead of the late bypass
(run 04).

Two first-run problems were fixed inside this run: the south macro row was
turned so that its pins face the band, and soft blockages over the seven macro
channels cut the gcells above 115% from 959 to 309. Repair left 30 to 33% SLVT
at first. A pass that swaps SLVT cells back to LVT while each keeps 15 ps of
slack brought it to 22%.
