ECO slice with the base locked through repair
=============================================

Run 17 left the ECO slice with three faults whose cause was known: repair
shifted 432 unchanged cells while it made room for the cells it sized, the
derivation's rewired patch differed from the new netlist on rare words, and
the route of the plain copy needed more clean-up than one call gives. This run
changes the layout stage, judges each idea on global routes first, and then
lays the slice out and signs it off, at four threads, in the development build
on commits 9b98f96 to ce4f9e6 (flow) and 686be36 (bench). The stops and
restarts of the repair rounds described below were done by hand, in the order
that the stage now scripts.

Derivation
----------

A match between a new net and a base net, and the comparison of an endpoint
after a rewiring, must now hold on two more sets of 16,384 random words. Both
patches are built and checked on five further sets, and the smaller that
passes is taken::

    rewired 89 pins at 34 base nets, 354 cells so far
    the rewired patch passes with 714 cells
    the plain copy passes with 666 cells

The plain copy (666 cells and 72 flops) is laid out. A synthesis of the ECO
netlist for a tighter target on the changed registers (650 ps) built the
reordering cone 117 ps faster, but filled don't-care cases of the RTT filter
differently, and the patch grew to 2,665 cells, so it was dropped.

Trials on global routes
-----------------------

Each trial ran the layout stage up to the repair on global routes
(``ECO_STOP=repair``), from the same patch. Setup is at SS on global routes;
cells are those that repair added after the patch's 738.

======================================================  ==========  ===========  =======
trial                                                   setup (ps)  cells added  moved
======================================================  ==========  ===========  =======
run 17, base free, full repair                          -5.3        408          432
base locked, full repair                                -43.2       444          0
base locked, no rebuilt cones                           -52.9       309          0
base locked, sizes first                                -44.5       379          0
base locked, sizes first without rebuilt cones          -101.8      438          0
base locked, pins weighted by slack                     -76.8       406          0
base locked, rewired patch (714 cells)                  -94.1       399          0
base locked, last gates at their registers              -60.7       382          0
locked, then base free for what is left                 +3.9        493          285
reordering depth per bypass case in the RTL             -80.5       912          95
locked, then free, aim 30 ps / 45 ps                    +3.2 / -21  431 / 287    143 / 92
======================================================  ==========  ===========  =======

With every base cell locked the repair stays 45 to 60 ps short and the counts
move by tens of cells from small changes of placement, so only the step that
frees the base cells for what is left closes on global routes. A copy of the
reordering depth for each bypass case (selected last by ``a3_hit``, as the
threshold's halved step is) doubled that cone and was taken back.

The layout stage now locks the base while repair works on the patch, then frees
the drivers of the patch's nets within their footprints, and only for what is
left lets base cells shift, with the clock tree locked. The last gate in front
of a register is placed at that register, and an input takes the alternative
net whose driver's arrival plus 2 ps per micron of wire is least.

Layout
------

The first full run (19a) routed with 275 markers, 127 of the 143 left after
four clean-up rounds in the corner below the right edge of ``u_filter_m1``,
where the base's M2 to M4 are full. Its extracted setup was -103.9 ps, from
detours of up to 27 fF on the patch's nets there. New cells now keep out of
that corner (``flow/eco/keepout.tcl``), and run 19b routed with 88 markers and
none after one clean-up round.

=======================================  =========  =========  ==========
figure (flow)                            run 17     run 19a    run 19b
=======================================  =========  =========  ==========
cells added after the patch              1,145      1,233      1,147
base cells resized                       0          148        103
base cells moved                         432        285        81
markers at the first route               166        275        88
markers left after clean-up              75         143        0
setup on global routes, SS               -5.3       +3.9       +3.1
setup extracted, SS                      -23.8      -103.9     -37.0
hold extracted, FF                       +11.4      n/a        +11.6
threshold next value                     +7.1       +16.9      +27.5
=======================================  =========  =========  ==========

Repair rounds on the routed wires did not help this layout. The first took
setup from -37.0 ps to -86.8 ps: its 74 resized cells changed 346 nets, which
detoured round the same corner. The stage now runs such a round again from the
same layout with slews and hold only; that round rerouted 106 nets and ended at
-46.4 ps, with 4 slew pins where there were 3. The second round then added 142
cells, resized 120 and left 422 markers at its first route; it was stopped, and
the stage now keeps the first round's layout when a second round fails or
loses slack (commits 865411c and 0718d67).

Last fixes
----------

A last stage (``flow/eco/last.tcl``, commits 6965bdd and 3fad1fc) changes the
routed slice as little as it can, from the layout that the repair rounds
leave:

- A late pin fed by a buffer that has other loads moves to the buffer's input
  net, which changes two nets and no cell (8 pins, 16 nets rerouted, 0 router
  violations).
- The driver of each slew pin takes the SLVT cell of its own footprint, which
  changes no wire (2 base inverters).
- Each register that launches a late path takes the SLVT scan flop of its own
  footprint, as long as hold keeps its margin (5 registers).

::

    last: remap6385/A1 from rebuffer3325 (BUFx3_ASAP7_75t_SL) to its input net net2392
    last: 8 pins bypass their buffers
    last: _46270_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_SL for eco_172/A3
    last: 2 drivers of slew pins take the fastest threshold
    last: u_state.a3_hit$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, setup WNS -19.9 ps
    last: u_discriminator.a4_window\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, setup WNS -9.9 ps
    last: u_state.a3_high\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, setup WNS -3.6 ps
    last: u_state.a3_high\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, setup WNS -0.2 ps
    last: u_discriminator.a4_over_whole\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, setup WNS 0.9 ps
    last: setup WNS 0.1 ps at SS after, -46.4 ps before

The bypasses alone took the flow's figure to -39.9 ps; ``u_state.a3_hit``'s
clock-to-output was 100 ps of the worst path, and its SLVT twin gave 20 ps of
it back. Hold stays at +11.6 ps at FF. A second pass of the bypasses gained
1.4 ps more and is not part of the flow.

Sign-off
--------

Two sign-off runs came first. On the layout before the last fixes, with the
pending list of run 16, sign-off read setup -25.3 ps at SS (3 endpoints), 4
slew pins at SS, 1,251 cells changed and 88 moved, and passed the proofs, the
frozen clock tree and the mutant bar (26 of 30), so the rows that said
otherwise left ``signoff/pending``. With the bypasses and the slew fixes only,
it read -17.8 ps and no slew pin.

The layout with all the last fixes was then signed off with
``make signoff-run-eco-slice SIGNOFF_FLAGS=--record``, which writes the
figures into ``runs/signoff.csv`` (a recording run can't take the release
bars)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
          setup/func/SS 0.016992 ns (at least 0), u_discriminator.a4_hole_depth[45]$_DFF_P_/QN to
          u_discriminator.a4_over_whole[3]$_DFF_P_/D
    PASS  mutants      2 of 2 items passed
    OPEN  goals        fail eco_cells_changed: 1258 (at most 1000)
    figures: setup_slack_ns=0.016992 hold_slack_ns=0.011688 eco_cells_changed=1258 eco_cells_resized=110
    SIGNOFF FAIL ldr_slice_eco (not signed off): 27 passed; failed: slack; open: goals

Setup now passes, and its row left the pending list after this run, which is
what the slack failure names. Only the disturbance bound stays open.

================================  ==================  ==================
figure (sign-off)                 run 16 (release)    run 19
================================  ==================  ==================
setup, SS                         +9.1 ps             +17.0 ps
hold, FF                          +11.3 ps            +11.7 ps
slew pins                         3                   0
equivalence, RTL proofs           fail (a4_reorder)   pass
frozen clock tree                 fail (0.054 um)     pass
cells added / resized / moved     1,114 / 159 / 452   1,148 / 110 / 88
mutants                           24 of 30            26 of 30
router violations, DRC, LVS       0, pass, pass       0, pass, pass
================================  ==================  ==================

The ECO top on the views of that layout (``make signoff-run-eco-top
SIGNOFF_FLAGS=--record``): its netlist, logic and clock tree are unchanged,
the top's own paths keep +77.0 ps, hold +5.2 ps at FF, DRC and LVS pass, and
the minimum period at the slice's clock pin is met by 0.05 ps on the slice's
view, which is written from the flow's extraction::

    FAIL  slack        fail pending/min_period/func/SS: nothing fails under the pending row ...: remove the row
          min_period/func/SS pass 4.6e-05 ns (at least 0), u_slice0/clk
    OPEN  levels       fail ldr_slice: build/signoff/ldr_slice_eco/report.json says FAIL
    SIGNOFF FAIL ldr_top_eco (not signed off): 28 passed; failed: slack; open: levels

The minimum-period row left the pending list after this run. The top stays
open only on the level check, which follows the slice's run.

The own checks of the ECO revision (``make own-checks-eco``) all pass: the
equivalence proof of the ECO netlist with the patched RTL (run 16:
inconclusive), scan shift, the four-state runs on the RTL and the netlist, the
8- and 4-lane benches, the frozen outline, pins, macros and grid, and flat
timing (+0.22 ps setup at SS on the flow's extraction, +11.21 ps hold at FF).

Still open:

- 1,258 cells added or resized against 1,000: the patch is 738 cells, and
  repair added 410 with 110 base cells resized (the requirement's 200 is
  further off).
- Setup holds by 0.1 ps on the flow's extraction, which the slice's timing
  views are written from, so the top's minimum period at the slice's clock pin
  is met by 0.05 ps only.
