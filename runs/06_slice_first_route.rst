Slice, first route and whole sign-off
=====================================

The first full-size run of the slice from synthesis to GDS, with the clock
trees, routing, fill, ECO and views of commit 49907a2 on the RTL of commit
1f28671, built by ``make eco-slice views-slice`` at four threads, then judged by
the whole sign-off run (``signoff run signoff/ldr_slice.toml --record``).

========================  =======================================
figure                    value
========================  =======================================
placed cells              32,071 (3,512 taps, fill apart)
core                      132.192 x 96.120 um (1.38:1), die 13,416 um2
utilization               62.1%
SLVT / LVT                25.9% / 24.6%
clk insertion (SS)        269 ps mean, 253 to 287 ps at the flops
clock skew / slew         31 ps / 29 ps (sign-off)
setup, func SS            +3.8 ps
hold, SS / FF             +36.4 ps / +10.4 ps
threshold next-value      +84.7 ps (the flow's report)
router violations         150 (sign-off's checker), 142 (router)
static drop VDD / VSS     1.09% / 0.89% (limit 0.5%)
power                     128.4 mW, 114.2 mW of it in the register files
========================  =======================================

The verdict is FAIL on three checks: ``routing``, ``lvs`` and ``ir``. The other
24 pass, among them timing at every mode and corner, ``drc``, ``gatesim``
(final netlist from three random starts and all ones), ``equiv``, ``rtl``,
``crossings``, ``power`` and ``mutants``.

Routing. Detailed routing reached 45 violations in its own rounds, and the
clean-up rounds that reroute the violating nets then made it worse (87, 143,
188). The ECO left 142. The markers cluster in two spots of the band at
x = 16 to 26 um, y = 35 um, and at the ends of the register files' M4 supply
bars, where a via from an M5 track over a pin meets the bar::

  rules/Short/M4: VSS and _03428_ at 61.734 32.316 um
  rules/Lef58EolKeepOut/M4: 23 ... _02095_ and _03389_ at 24.921 34.896 um
  fail shorts: 16 shorts: VSS to _03204_ to net1703, _01368_ to _03300_ ...

A trial build on the RTL before commit 1f28671 had seven violations, all at the
register-file pins, so the result moves with small netlist changes. The LVS
shorts are these violations.

Drop. The supply enters only at the slice's M5 pins (the slice may use no layer
above M5), and the register files draw 8.8 mW each in the workload against the
3 mW the plan assumed, since sign-off adds the locked 3 mW to their Liberty
power. The worst VDD point is a clock feed buffer between the ring macros::

  fail drop/VDD: 1.0896 % (at most 0.5), 7.63 mV at clone_1_u_ring_b1_m0_clk_feed (53.622, 95.31)
  fail drop/VSS: 0.88514 % (at most 0.5), 6.2 mV at clkbuf_leaf_14_clk (53.406, 2.7)

Both are listed in ``signoff/pending``. Next: the macro grid's straps kept off
the register files' pin columns, and a denser M3 and M5 grid, judged at global
route and in ``--only routing,ir``.
