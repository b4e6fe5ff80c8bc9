Speed grade 1.10 GHz: the base revision at 909 ps
==================================================

The main clock of the base revision moves from 952 to 909 ps at SS, with
outline, layers, Vt cap, scan, memories, the top's I/O delays, the RTL and the
bench unchanged (plan, section Speed grade). The slice keeps 320 ps of its
event ports and 470 ps of its request ports, so its port delays fall by 43 ps
to 559 and 409 ps. The slice places the 1.05 GHz grade's synthesized netlist
(a netlist mapped at 909 ps came out 3% smaller, and the floorplan, which sizes
the core from it, then fell below the die-area goal).

All runs are development runs at four threads. Figures are the flow's own (SS
on extracted wires for setup, FF for hold) unless marked as sign-off's. The
path classes are those of the plan, from each stage's ``*_classes.txt``: worst
slack in ps, then logic depth in cells between launch and capture.

Where the 43 ps must come from
------------------------------

Release 1.4's placed slice (1.05 GHz netlist and floorplan, scan flops, clock
gates, derates and uncertainty in) timed at 909 ps with ideal clocks, before
any repair at the new period (``make path-classes``):

==============================  ==========  =====  ============  ==========================================
class                           slack ps    depth  failing ends  worst path
==============================  ==========  =====  ============  ==========================================
A4 loop                         -21.6       23     7             ``a4_advance[1]`` to ``a4_rttvar[13]``
ring reads into lanes           -23.4       14     3             ``u_ring_b0_m0`` to ``g_lane[1]`` sample
A1 registers into lanes         +12.8       16     0             ``a1_ring_select[0]`` to ``g_lane[1]``
event inputs                    +102.8      4      0             ``ack_valid`` to ``u_events.stamp_q[14]``
register files                  +28.0       22     0             ``u_writer.psn_q[0]`` to ``u_next_send``
rest                            -20.5       17     1             ``a2_next_psn[0]`` to ``a3_open_base[23]``
==============================  ==========  =====  ============  ==========================================

On release 1.4's final slice (extracted wires, propagated clock) at 909 ps the
same classes fall 18 to 26 ps short: ``a4_srtt`` -18.3, ``a4_rttvar`` -18.8,
the A1 registers into the lanes -21.4, the ring reads -26.1, ``a2_rest``
-17.6 ps (design review, section Speed grade 1.10 GHz, row F7). Every class
shares the 43 ps, and no single path needs an RTL change once placement and
repair aim at 909 ps.

Attempt 1: placement and repair at 909 ps
-----------------------------------------

The 1.05 GHz netlist and floorplan, laid out by the unchanged flow with the
fast constraints. Placement met 909 ps (+10.1 ps, 62.3%) and so did the tree
(+5.2 ps). On global routes three rounds of repair left the EWMA short, and
the stage stopped ahead of detailed routing:

::

    global route repair, round 3: setup WNS -16.5 ps, hold WNS 11.4 ps
    Error: route.tcl, 72 setup misses by 16.5 ps on global routes

After the tree the slice stood at 62.9% with 24.0% SLVT and +4.9 ps of hold at
FF. All three worst paths on global routes end in the A4 loop: ``a3_sample[240]`` to
``a4_rttvar[13]`` at -16.5 ps (37 cells, all SLVT), ``a4_srtt[6]`` to
``a4_rttvar[12]`` at -8.2 ps and ``a3_filter_hit`` to ``a4_srtt[15]`` at
-2.4 ps. The first launches behind the filter's clock gate at 330 ps and
captures on an ungated leaf at 281 ps, so the tree takes 48 ps from it.

Attempt 2: ``a4_rttvar`` clocked late
-------------------------------------

``a4_rttvar`` reaches no port (state-cone proof) and feeds only its own update
and the filter word's write-back, whose paths keep over 300 ps. Its 14
registers were moved behind two RVT buffers of their own after the tree
(``flow/slice/useful_skew.tcl``), which clocks them 47 to 59 ps later at SS.

==============================  ==========  ==========  ==========
class                           placement   global      final
                                            route
==============================  ==========  ==========  ==========
A4 loop                         +10.1 (18)  +17.8 (32)  +11.6 (34)
ring reads into lanes           +16.8 (14)  +16.5 (14)  +31.4 (14)
A1 registers into lanes         +17.7 (17)  +22.7 (16)  +17.2 (15)
event inputs                    +81.2 (5)   +18.1 (7)   +15.8 (6)
register files                  +86.1 (22)  +133.7 (6)  +18.9 (22)
rest                            +18.5 (23)  +24.7 (23)  +30.9 (20)
==============================  ==========  ==========  ==========

Setup on global routes went from -16.5 to +16.5 ps after one round of repair,
and the slice routed with 0 violations. The final slice: setup +11.6 ps, hold
+10.7 ps at FF, utilization 64.0% (band 60.1 to 64.2%), SLVT 25.7%, cell area
4,382.7 um2, 8 sparse groups (144 cells, 13.6 um2).

The top then missed on its event inputs into the slices: -44.2 ps after the
tree and -21.1 ps on global routes, so it stopped ahead of detailed routing.
The slice views' clock tree path on ``clk`` (293.6 ps) is the latest
register's, which is now a delayed ``a4_rttvar``, while the registers behind
the event ports sit near the mean (265.6 ps). The top's tree balanced the
slices 28 ps early, and the ``ack_valid`` setup arc grew from -2.1 to
+33.9 ps against release 1.4's view.

Attempt 3: the top balances the slices at their mean insertion
--------------------------------------------------------------

The top's tree stage reads copies of the slice views whose clock tree path
starts at the slice registers' mean insertion (``flow/top/tree_view.py``,
-28.0 ps at SS, -21.8 ps at FF). Sign-off and every other stage read the views
as written.

=======================  ==========  ==========  ==========
top                      attempt 2   attempt 3   release 1.4
                                                 (952 ps)
=======================  ==========  ==========  ==========
setup after the tree     -44.2 ps    -27.3 ps    +30.9 ps
setup on global routes   -21.1 ps    -6.0 ps     +48.9 ps
setup, final             (stopped)   +18.9 ps    +65.7 ps
hold at FF, final                    +9.2 ps     +8.5 ps
SLVT                                 10.2%       9.4%
=======================  ==========  ==========  ==========

The slices' registers now land 3.0 ps early to 2.0 ps late against the top's
own (check-targets, clock group), within the 45.5 ps that 5% of 909 ps allows.
Flat timing of the top with four slices passes: the slices' registers sit 25
to 32 ps ahead of the top's at SS.

Sign-off of the trial
---------------------

Both levels of attempt 3 ran the whole sign-off (without the release bars and
before the pending rows were written, so both said FAIL). Each passed 24
checks and failed only on the bench's random run with seed 11 below: the slice
on ``bench``, ``coverage``, ``mutants`` and ``gatesim``, the top on those and
``levels``. Setup +14.9 ps (slice) and +4.3 ps (top) at SS, hold +10.7 ps and
+7.8 ps at FF, drop 0.43% and 1.62%, power 133.0 mW and 558.7 mW at 1.10 GHz.
Run 26 repeats these figures from a clean checkout.

Open after the trial
--------------------

* The bench's random run with seed 11 fails at 909 ps (an unexpected probe
  request on port 2 at edge 9903). The same run passes at 952 ps, but a sweep
  of seeds 11 to 50 of the random run fails on 3 seeds at 952 ps (19, 32 and
  38) and on 2 at 909 ps (11 and 18), each on a probe request that the
  reference model did not predict. The fault is older than the grade, and
  the bench is locked.
* The scan-shift check failed on chain 1 of the fast slice: repair had put a
  clock inverter on the chain, and the walker behind the printed chain
  lengths followed only buffers and inverters, so the record read 193 flops
  of 197. The walkers now follow clock inverters and delay buffers.
