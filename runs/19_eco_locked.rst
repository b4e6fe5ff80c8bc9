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

Sign-off
--------

``make signoff-run-eco-slice`` on that layout, with the pending list of run 16::

    PASS  frozen, lvs, drc, routing, grid, crossings, corners, macros, clocks, sdc
    PASS  equiv, rtl        (apart from the pending rows that now pass)
    FAIL  slack        setup/func/SS: -0.025297 ns, u_state.a3_hit$_DFF_P_/QN to
                       u_discriminator.a4_reorder[3]$_DFFE_PP_/D; 3 of 7810 endpoints miss
    FAIL  electrical   slew/func/SS: 4 pins over; worst eco_172/A3 0.3395 ns (at most 0.32)
    PASS  mutants      86.667 % (at least 85), 26 of 30 caught
    FAIL  goals        eco_cells_changed: 1251 (at most 1000)
    figures: cells_added 1148, cells_removed 247, cells_resized 103, cells_moved 88, nets_rerouted 3848

The equivalence and RTL proofs, the frozen clock tree, the slews at TT and FF,
the moved cells (88 against 400) and the mutant bar now pass, and the rows
that said otherwise left ``signoff/pending``. Sign-off's extraction reads the
reordering paths 21 ps better than the flow's (-25.3 ps against -46.4 ps).

The own checks of the ECO revision (``make own-checks-eco``) pass but for flat
timing: the equivalence proof of the ECO netlist with the patched RTL now
passes (run 16: inconclusive), and ``flat-timing-eco`` reads -45.99 ps at SS
inside the slices, on the flow's extraction of the slice.

Still open:

- Setup at SS, -25.3 ps on three bits of the stored reordering depth.
- Four slew pins at SS on patch nets beside ``u_filter_m1``.
- 1,251 cells added or resized against 1,000: the patch is 738 cells, and
  repair added 410 with 103 base cells resized.
