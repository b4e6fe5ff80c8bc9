Top floorplan
=============

The top places the four hardened slices in a 2 x 2 array and packs its own
logic around them: the merge, replay queue, connection table and request
output in a column east of the array, and the register hub in a band north of
it. The outline, macro origins and pin places are worked out by
``flow/top/floorplan.py`` from the slice's abstract LEF and the SRAM LEFs, so
they follow the slice whenever its outline changes. The figures below are
those of the latest run, with a slice abstract of 133.164 x 97.200 um.

Outline
-------

Every x value sits on the 0.054 um site grid and every y value on the
0.27 um row grid. The core is inset 1.08 um from the die on each side.

* West: a margin of 6.048 um from the die edge to slices 0 and 2. It holds
  the event port buffers.
* South: a margin of 6.210 um to slices 2 and 3. It holds the buffers of the
  clock, reset and scan pins and the clock feed of slices 2 and 3, whose
  clock pins sit at the middle of their south edges.
* Channels: 9.990 um between the slice columns and between the slice rows.
  The vertical channel takes the events of ports 1 and 3 where they drop to
  their slices, the requests of slices 0 and 2, and their repeaters. The
  horizontal channel takes the clock feed of slices 0 and 1 and the register
  port of slices 2 and 3.
* East column: a merge strip of 15 um, the two replay queue banks (16.72 um
  wide, stacked with 2.16 um between them), a lookup strip of 12 um, the
  connection table (20.33 x 166.6 um) and an east margin of 6 um for the
  request port buffers. Both SRAM types have all their pins on the west edge,
  so the queue banks face the merge strip and the table faces the lookup
  strip. The queue and the table are centred on the horizontal channel, where
  the requests of the north and south slices meet.
* North band: the width comes out at 352.458 um, and the height is the width
  over 1.39, rounded up to a row, which leaves a band of 42.12 um for the
  register hub.

=====================  ==================
figure                 value
=====================  ==================
die                    352.458 x 253.800 um
aspect                 1.389
channels               9.990 um both ways
north band             42.120 um
core                   88,149 um2
slices                 51,774 um2
SRAMs                  4,791 um2
utilization            66.3%
=====================  ==================

Utilization counts the slices and SRAMs as well as the cells and taps. The
top's own cells (about 1,890 um2 with taps after placement) fill about 6% of
the room left around the macros, so the top's outline is set by the slices and
the aspect, not by its logic.

Pins
----

The event pins of each slice sit at the heights of the slice's own pins, so
every event net runs straight. Ports 0 and 2 enter on M4 beside their slices.
Ports 1 and 3 enter on M6 at the same heights, run over slices 0 and 2 and
drop into the vertical channel to the west edge of slices 1 and 3. Each event
port's buffer stands in the west margin at its pin's height and drives its
slice pin through one wire, because a repeater could stand only in a row far
off the straight line. The ready outputs of slices 1 and 3 get a driver of
their own in the channel beside the slice pin. After placement the events of
port 1 spend 76 ps between the pin and slice 1 by the global-route estimate,
against the 170 ps that the plan leaves the top. The scan chains follow the
same rule on the south edge: slices 2 and 3 on M5 under their own pins, slices
0 and 1 on M7 across slices 2 and 3 into the horizontal channel.

=======  =====  ======  ====================================================
edge     pins   layers  placement
=======  =====  ======  ====================================================
west     528    M4, M6  ``sr_*`` and ``ack_*``, at the slice pin heights
east     99     M4      ``rq_*``, 0.96 um apart, centred on the channel row
north    83     M5      register port, 0.96 um apart, over the middle channel
south    128    M5, M7  slice scan chains, under the slice scan pins
south    14     M5      clocks, resets, scan controls and chains 64 to 67
=======  =====  ======  ====================================================

Power grid
----------

* M1 and M2 rails on the cell rows, M5 straps of 0.12 um every 5.4 um where
  there are rows. The slices block M1 to M5.
* M6 straps of 0.288 um every 5.4 um and M7 straps of 0.544 um every 10.8 um
  over the whole die, slices included. The slice's M5 supply pins join the M6
  straps through a macro grid that adds only the M5 to M6 vias, and the SRAMs'
  M4 bars join the M5 straps the same way.
* Over a slice the M6 straps take about 14% of the M6 tracks and the M7
  straps about 12% of the M7 tracks. The crossing event bus of one port takes
  9% of the M6 tracks over its slice and the request bus of a slice 4%.
* M8 and M9 straps of 1.6 um every 7.0 um, VDD and VSS 3.5 um apart, carry
  the supply down from the bumps.
* Via cuts above M6 are spaced by ``-cut_pitch`` (0.078 um for V6 and V7,
  0.114 um for V8), because the default via arrays break the cut spacing of
  the DRC deck. The flow gives M8 and M9 a resistance of its own before its
  grid analysis, since the platform has none for them.

Bumps
-----

Each rail has its own bumps 35 um apart in x and y, and the two rails are
staggered by 17.5 um in both directions, so that a VSS bump sits in the middle
of four VDD bumps. The array is centred on the die and keeps each 16 um pad
inside it, which gives 70 bumps on each rail. A bump feeds the M9 straps of
its rail under its pad, at its centre row and 6 um above and below it.
``flow/top/bumps.py`` reads the M9 straps from the floorplan DEF and writes
these feed points to ``build/ldr_top/bumps.toml`` (420 on each rail), which
the sign-off configuration takes as its power sources, and the bump centres to
one source file a rail for the flow's own grid analysis.

The flow's analysis sees only the top's cells and SRAMs (14 mW, 0.6% worst
drop, on the cell rails beside a queue bank), because the slices' timing views
carry no power. The top's share of 2.5% is judged by sign-off with every
slice's current.

Checks
------

``scripts/check_floorplan.py`` holds both placed levels to these targets:
aspect, utilization, slice places and channels of at most 12 um, macro
orientation and halos, pin sides, routing layers and scan chains.
``tests/cases/floorplan_top_bad`` is a small top that breaks several of them,
on which the script must fail.
