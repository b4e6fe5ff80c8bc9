Release 1.4: make release on a clean checkout
=============================================

``make release`` ran on a clean clone of commit b7d5550 with an empty
build folder, at four threads: ``make signoff`` (both revisions of both levels
built from RTL, the whole sign-off of each with ``--release``, the own checks of
both revisions), then ``make handoff REVISION=base`` and ``REVISION=eco`` in the
same clone. The base slice carries its targeted spare groups and the late spares
of its last stage, the top its own 13 groups, and the ECO is a metal-only change
(runs 23). Every layout stage ran in the order that make scripts, with no stop by
hand. The whole release took 1 hour 18 minutes.

All four runs pass with the release bars, so nothing is pending::

    SIGNOFF PASS ldr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

==============================  ==============  ==============  ==============  ==============
figure                          ldr_slice       ldr_slice_eco   ldr_top         ldr_top_eco
==============================  ==============  ==============  ==============  ==============
setup WNS, SS                   +20.4 ps        +20.1 ps        +72.7 ps        +73.8 ps
hold WNS, SS                    +29.8 ps        +31.7 ps        +23.5 ps        +23.5 ps
hold WNS, FF                    +10.4 ps        +10.6 ps        +2.6 ps         +2.2 ps
static drop, VDD / VSS          0.40 / 0.42%    0.40 / 0.42%    1.36 / 1.57%    1.36 / 1.57%
power, workload at TT           128.9 mW        129.0 mW        541.9 mW        542.2 mW
cell area                       4,380.5 um2     4,380.5 um2     1,941.6 um2     1,941.6 um2
wire length                     252,530 um      265,180 um      201,174 um      201,174 um
mutants (all, control)          27/30, 19/20    26/30, 19/20    28/30, 20/20    28/30, 20/20
cells added, resized, moved     none            0, 0, 0         none            0 (netlist)
nets rerouted                   none            1,898           none            n/a
==============================  ==============  ==============  ==============  ==============

Base figures that moved against release 1.3 (run 22): the slice's cell area
grew by the late spares (282 cells, 23.2 um2), its utilization from 63.8% to
64.0%, and its SLVT share from 25.9% to 26.1%; setup went from
+20.5 ps to +20.4 ps and hold at FF stayed at +10.4 ps. The
threshold's next value has +122.0 ps in the flow (release 1.3: +100.2 ps). The
top gained its 13 groups (442 cells, 46.8 um2): cell area from 1,860.8 um2 to
1,941.6 um2, setup from +25.9 ps to +72.7 ps and hold at FF from +7.1 ps to
+2.6 ps. Flat timing gives setup +18.4 ps and hold +8.7 ps at FF
(release 1.3: +18.48 ps and +8.03 ps).

The ECO slice adds, resizes and moves no cell, and its ``frozen`` check passes
on ports, pins, pin order, outline, clock tree and base layers with no
exception. From its report::

    frozen base_layers pass 0 changes
    goals cells_added pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals metal_only_moved pass 0 (at most 0)
    goals eco_cells_changed pass 0 (at most 200)

Sign-off counts 1,898 nets rerouted, against release 1.3's
1,931. In the flow its setup is +16.7 ps at SS and its hold
+9.0 ps at FF, and the threshold's next value keeps +36.5 ps
(release 1.3: +17.1 ps). The mutant survivors of both slices are those of
release 1.3; the reasons that no port test can catch them are checked by
``state-cone``, ``state-cone-eco`` and ``stamp-proof`` below.

Own checks
----------

Every own check of both revisions passes, in the same run::

    PASS flat-timing
    PASS check-targets
    PASS scan-shift
    PASS xprop
    PASS equiv-slice
    PASS equiv-top
    PASS check-floorplan
    PASS state-cone
    PASS stamp-proof
    PASS model-eco
    PASS equiv-eco-slice
    PASS scan-shift-eco
    PASS xprop-eco
    PASS xprop-eco-netlist
    PASS lanes-eco
    PASS flat-timing-eco
    PASS state-cone-eco
    PASS check-frozen-eco

Hand-off
--------

``make handoff`` wrote 37 files for the base revision and
58 for the ECO revision; both now carry the spare-cell reports of
the base layers that they share.

CI and what was not checked
---------------------------

CI (``.ci/run``, empty HOME, the system's PATH) passed on a clean clone of the
same commit, 43 steps in 31 minutes. The top's hold at FF in its own run is
thinner than in release 1.3 (+2.6 ps against +7.1 ps), while flat timing, the
reference, gives +8.7 ps. The layout pictures in ``doc/images`` were drawn from
this build with ``make image-slice image-top image-eco-slice`` after the release
had ended. The ECO's antenna repair is not run, and the kit has no antenna rule
for sign-off to judge.
