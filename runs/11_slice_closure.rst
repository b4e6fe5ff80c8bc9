Slice, closure for the ECO: first route, setup margin and the state macros' feed
================================================================================

Run 08 signed the slice off with little to spare for the functional ECO: setup
+1.5 ps at SS, a first detailed route that met 157 violations at the channel
mouths and needed a clean-up round, and a VSS drop of 0.465% against 0.5% at
the filter macros. The ECO reroutes nets in those channels and adds logic in
the ACK pipeline, so we took each of the three to its cause. Every figure
below is from ``signoff run signoff/ldr_slice.toml --only
placement,macros,grid,routing,slack,power,ir`` on a layout that ``make
eco-slice views-slice`` built at four threads, unless the flow's own report is
named.

Setup
-----

The worst paths at SS in run 08 were the event inputs (``ack_data``,
``ack_valid`` and ``sr_valid`` into ``u_events`` and ``u_writer``). Three things
limited them:

- The port buffers came only in the base ECO stage after routing, at 42 to
  54 ps each at SS, on paths that had been repaired without them.
- Hold buffers from the tree stage, 4 to 5 on each port path (about 150 ps at
  SS), were sized for the unbuffered ports. On the final layout those paths
  still held 35 to 48 ps of hold slack at FF.
- The SLVT recovery could take a path from 10 ps down to 0.

The ports are now buffered (BUFx4) before the first repair, the repair on
global routes aims at 15 ps of setup and 10 ps of hold, the base ECO stage at
15 and 8, and a Vt swap back is kept only where the cell keeps that margin
(commit 65ebe39). The port paths now hold +33 to +37 ps. The limiters are the
ring macros' read into the lanes' subtract carry chain (+24.8 ps), ``a1_stamp``
into the lane samples (+28.6), the state bypass (+30.6) and the filter's EWMA
(+32.0).

First detailed route
--------------------

The violations of the first routing call sat at the macro corners on the band
side of the macro rows, on M2 to M4 over the AO32 read multiplexers that the
placer packs there. The timing change above moved that logic and raised the
count, which shows that the cause was placement density at the mouths and not
the global-route margins (margins of 5 and 3 gave 624 against 534):

===============================================  ==================
variant                                          first routing call
===============================================  ==================
run 08 netlist and placement                     157
port buffers and new repair aims                 1,183
the same with soft blockages at the mouths       534, two clean-ups
rows kept 1.08 um clear of the macros only       573
both (committed, 815de68 and b06151b)            0, no clean-up
===============================================  ==================

Soft blockages eight rows deep stand in front of each channel mouth, and the
rows keep 1.08 um clear above and below every macro instead of 0.54 um.

Feed of the state macros
------------------------

With one strap pair over each filter macro, the worst points were VSS 0.465% at
``u_filter_m0`` and VDD 0.420% at ``u_filter_m1`` (``--out sc_ir_0``). A second
M5 pair over each state macro column, halfway into the gap on the side away
from the pins (commit 0a5f5ef), gives VDD 0.399% at ``u_ring_b1_m1`` and VSS
0.419% at ``u_ring_b0_m0``. A second pair over the ring banks as well gave
0.399% on both rails (``sc_ir_3``) but brought 163 violations back into the
first route (396 with the pair on the far side), so it stays out.

Before and after
----------------

=========================================  ===================  ===================
figure                                     run 08 layout        now (``sc_2``)
=========================================  ===================  ===================
router violations, first routing call      157                  0
setup WNS, SS (sign-off)                   +1.5 ps              +24.8 ps
hold, FF / SS (sign-off)                   +12.0 ps / n/a       +16.0 ps / +34.6 ps
threshold next-value slack (sign-off)      +97.7 ps             +110.4 ps
static drop VDD / VSS                      0.420% / 0.465%      0.399% / 0.419%
SLVT share, utilization                    25.8%, 62.1%         25.9%, 62.0%
die                                        13,416 um2           13,416 um2
placed cells, power                        32,137, 128.6 mW     31,963, 128.6 mW
clk insertion at SS, mean                  295 ps               277.5 ps
=========================================  ===================  ===================

The outline, the macros and the pins that the top joins are unchanged; two M5
supply pin pairs are new at x 98.07/98.26 and 119.68/119.87 um. The slice's
insertion delay fell by about 18 ps, so the top was rebuilt on the new views.
Hold repair now places 806 buffers against about 625. The whole sign-off of
this layout is run 13.
