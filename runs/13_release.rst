Release 1.0: make signoff on a clean checkout
=============================================

``make signoff`` ran on a clean clone of commit fb060c0 with an empty build
folder, at four threads. It built the base revision of both levels from RTL to
GDS, ran the whole sign-off of each with ``--release``, and ran the own
checks. The base revision passed everything:

::

    SIGNOFF PASS ldr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat-timing
    PASS check-targets
    PASS scan-shift
    PASS xprop
    PASS equiv-slice
    PASS equiv-top
    PASS check-floorplan

The ECO part of that run did not reach its sign-off. ``make signoff`` ran the
base top and the ECO revision in two make processes side by side, and both
judged the base slice's content stamps at once: one process removed the other's
``synth.hash.new`` (``mv: cannot stat``), so the ECO slice's sign-off target
stopped, and the ECO top's run then found no slice run to read. The same race
made the base top's floorplan stage run a second time, with byte-identical
results (the final DEF equals the one built in the development tree). Commit
d23b269 builds every layout before the runs go side by side. On that commit,
in the same clone and on the layouts already built, we ran ``make
signoff-run-eco-slice`` and ``make signoff-run-eco-top``. The ECO's own checks
had run in the first call.

Base revision
-------------

=========================================  ==================  ==================
figure                                     ldr_slice           ldr_top
=========================================  ==================  ==================
setup WNS, SS                              +24.8 ps            +77.0 ps
hold WNS, FF / SS                          +16.0 / +34.6 ps    +10.7 / +36.9 ps
static drop VDD / VSS                      0.40% / 0.42%       1.35% / 1.57%
power, workload at TT                      128.6 mW            540.4 mW
clk insertion / skew, SS                   277.5 / 17.3 ps     453.3 / 22.8 ps
utilization, SLVT                          62.0%, 25.9%        66.3%, 8.1%
placed cells                               31,963              12,163
router violations, DRC, LVS                0, pass, pass       0, pass, pass
mutants (all, control)                     27/30, 19/20        28/30, 20/20
coverage (lines, branches)                 100%, 100%          99.7%, 100%
=========================================  ==================  ==================

Flat timing across the levels: setup +16.8 ps at SS, hold +11.2 ps at FF, both
modes. The first detailed route of the slice met no violation.

ECO revision
------------

::

    SIGNOFF FAIL ldr_slice_eco (not signed off): 23 passed; failed: mutants, routing, lvs, slack,
        electrical, goals, record; not applicable: antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.072904 ns (at least 0), u_filter.a3_ecn_sample[1]$_DFF_P_/QN to
        u_discriminator.raise_floor[0]$_DFF_P_/D; 38 of 7810 endpoints miss, by 1.042 ns in all
    fail eco_cells_changed: 2582 (at most 200)
    pass cells_moved: 247 (at most 400)
    frozen: pass ports, pins, pin_order, outline, clock_tree (0 changes); 72 new flops excepted

=========================================  ====================================
figure                                     ldr_slice_eco
=========================================  ====================================
cells added / removed / resized / moved    1,758 / 290 / 824 / 247
nets rerouted                              7,965
setup WNS, SS                              -72.9 ps, 38 endpoints
hold WNS                                   +12.1 ps
router markers                             33 (15 shorts)
static drop VSS                            0.42%
power                                      129.0 mW
equivalence with the patched RTL           pass (sign-off and the own proof)
gate simulation, bench, coverage           pass, 16 of 16, 100% / 100%
mutants                                    24 of 30 (80%), 19 of 20
=========================================  ====================================

The own checks of the ECO revision: the patched model's tests (64), the
equivalence proof (2,046 points), the scan shift through its 16 chains, the
four-state run on the patched RTL and the frozen check of both levels' outline,
pins, macros and supply wiring passed. Flat timing failed with -84.65 ps at SS
inside the slices, on the same paths as the slice's run.

The record check of the ECO slice had no row to compare with; its figures were
then recorded from the same layout (``--only bench,size,placement,routing,
power,slack,exceptions --record``).

The ECO top's first run found only the ECO slice's SS view, since the race had
also kept the slice's TT and FF views from being built; ``make handoff
REVISION=eco`` built them, and ``make signoff-run-eco-top`` ran again:

::

    SIGNOFF FAIL ldr_top_eco (not signed off): 27 passed; failed: drc, slack, levels, record
    fail min_period/func/SS: -0.085586 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
    fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (129.78, 72.16) in ldr_top
    fail ldr_slice: build/signoff/ldr_slice_eco/report.json says FAIL
    frozen: pass ports, netlist, logic, clock_tree (0 changes)

The top's own netlist and layout are those of the base revision; the failures
come from the ECO slice (its setup miss as a minimum period of its view, one of
its router markers in the top's drc windows). Setup on the top's own paths is
+76.2 ps and hold +6.2 ps at FF on the ECO slice's views; its bench, mutants
(27 of 30, 19 of 20), equivalence and drop pass. Both revisions' hand-off views
were then built from this clone (``make handoff REVISION=base`` and
``REVISION=eco``, 34 and 43 files).

What was not run
----------------

- ``make handoff`` is not part of ``make signoff``; it ran separately in the same
  clone, as above.
- The reduced-lane benches of the ECO revision were not run.
