Release 1.3: make release on a clean checkout
=============================================

``make release`` ran on a clean clone of commit 118cd8e with an empty build
folder, at four threads: ``make signoff`` (both revisions of both levels built
from RTL, the whole sign-off of each with ``--release``, the own checks of both
revisions), then ``make handoff REVISION=base`` and ``REVISION=eco`` in the
same clone. The base slice now carries its spare cells, and the ECO is the hand
patch on them (run 21). Every layout stage ran in the order that make scripts,
with no stop by hand, and each figure equals that of run 21. The whole release
took 1 hour 12 minutes.

All four runs pass with the release bars, so nothing is pending::

    SIGNOFF PASS ldr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

==============================  ==============  ==============  ==============  ==============
figure                          ldr_slice       ldr_slice_eco   ldr_top         ldr_top_eco
==============================  ==============  ==============  ==============  ==============
setup WNS, SS                   +20.5 ps        +20.0 ps        +25.9 ps        +25.9 ps
hold WNS, SS                    +37.3 ps        +31.0 ps        +25.2 ps        +25.2 ps
hold WNS, FF                    +10.4 ps        +11.9 ps        +7.1 ps         +7.1 ps
static drop, VDD / VSS          0.40 / 0.42%    0.40 / 0.42%    1.36 / 1.57%    1.36 / 1.57%
power, workload at TT           128.9 mW        129.0 mW        541.7 mW        542.1 mW
cell area                       4,357.6 um2     4,363.5 um2     1,860.8 um2     1,860.8 um2
wire length                     251,814 um      265,226 um      199,701 um      199,701 um
mutants (all, control)          27/30, 19/20    26/30, 19/20    28/30, 20/20    28/30, 20/20
coverage (lines, branches)      100, 100%       100, 100%       99.7, 100%      99.7, 100%
cells added + resized           none            113 (69 + 44)   none            0
cells moved, nets rerouted      none            0, 1,931        none            0
==============================  ==============  ==============  ==============  ==============

The top's setup and hold moved from +77.0 ps and +10.7 ps (release 1.2) to
+25.9 ps and +7.1 ps: its worst paths now run into the slices, whose views
changed with the spares, and its own cells changed with them (1,860.8 um2
against 1,925.5 um2). Both revisions of the top time alike, since the ECO
leaves the slice's interface timing as the base has it.

The ECO slice's goals (``eco_cells_changed`` 113 of at most 200,
``eco_cells_resized`` 44 of 200, ``cells_moved`` 0 of 400) and its ``frozen``
check (ports, pins, pin order, outline and clock tree, with no exception)
pass. The survivors of its mutants are ``a3_rttvar[7]`` stuck at 0 in the
filter's bypass choice, the core reset bypass's test mode stuck at 0, bit 6 of
``loop_pick`` inverted in the filter's variance update, ``a3_ecn_slot[15]``
inverted, and (control) ``take`` stuck at 1 in the send writer. The bench
catches 26 of 30 and 19 of 20, at the bars of 85% and 70%, and no better test
for them was written in this run.

Own checks
----------

Every own check of both revisions passes, in the same run::

    PASS flat-timing        PASS equiv-top          PASS xprop-eco
    PASS check-targets      PASS check-floorplan    PASS xprop-eco-netlist
    PASS scan-shift         PASS model-eco          PASS lanes-eco
    PASS xprop              PASS equiv-eco-slice    PASS flat-timing-eco
    PASS equiv-slice        PASS scan-shift-eco     PASS check-frozen-eco

* Flat timing across the hierarchy: base setup +18.48 ps at SS and hold
  +8.03 ps at FF; ECO setup +17.91 ps and hold +8.03 ps, in both modes.
* Targets: slice utilization 63.8% (60.1 to 64.2%), SLVT 25.9% of the slice's
  cells and 7.1% of the top's, top utilization 66.2%.
* Scan shift: the slice's 16 chains and the top's 68 shift exactly, spare
  flops included, in both revisions.
* Equivalence of the ECO slice's netlist with the patched RTL: ``EQUIVALENT
  (exit 0), 2046 points compared``, on the copy that names each used spare
  flop after its register.
* Frozen floorplan of the ECO: the slice's outline, 309 pins, 13 macros and
  42,866 grid shapes unchanged, and the top's outline, 852 pins, 7 macros and
  134,617 grid shapes.

Hand-off
--------

``make handoff`` wrote 34 files for the base revision and 54 for the ECO
revision, whose ECO folder now holds the hand patch, its probe of the base, the
edit list, the spare flops' register names and the map report beside the ECO
scripts. Each level's pin order matches its abstract.
