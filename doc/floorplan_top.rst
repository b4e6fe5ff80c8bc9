Top floorplan
=============

The top places the four hardened slices in a 2 x 2 array and packs its own
logic around them: the merge, replay queue, connection table and request
output in a column east of the array, and the register hub in a band north of
it. The outline, macro origins and pin places are worked out by
``flow/top/floorplan.py`` from the slice's abstract LEF and the SRAM LEFs, so
they follow the slice whenever its outline changes. Some figures below come
from an earlier slice abstract of 136.296 x 98.280 um, and each names its
run.

The signed-off layout is that of the release run (run 13): die 359.1 x 258.39
(92,788 um2, aspect 1.390), channels 9.94 and 9.72, utilization 66.3%, SLVT
8.1%, setup +77.0 ps and hold +10.7 ps at sign-off, flat setup +16.8 ps and
hold +11.2 ps, drop 1.35% on VDD and 1.57% on VSS with the slices included,
and 540.4 mW. Figures further down name the run that gave them.

Outline
-------

Every x value sits on the 0.054 um site grid and every y value on the
0.27 um row grid. Macro origins sit on a coarser grid of 0.432 x 2.16 um,
which is the site and row grid and the 0.048 um track grid of M4 and M5 at
once, so that every macro pin lies on a track of its layer. The router finds
no access to a pin off its track. The core is inset 1.08 um from the die on
each side.

* West: a margin of 6.048 um from the die edge to slices 0 and 2. It holds
  the event port buffers.
* South: a margin of 6.480 um to slices 2 and 3. It holds the buffers of the
  clock, reset and scan pins and the clock feed of slices 2 and 3, whose
  clock pins sit at the middle of their south edges.
* Channels: 10.152 um between the slice columns and 9.720 um between the
  slice rows, the nearest points of the macro grid to 10 um.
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
* North band: the width comes out at 358.884 um, and the height is the width
  over 1.39, rounded up to a row, which leaves a band of 44.55 um for the
  register hub.

=====================  ==================
figure                 value
=====================  ==================
die                    358.884 x 258.390 um
aspect                 1.389
channels               10.152 um and 9.720 um
north band             44.550 um
core                   91,403 um2
slices                 53,581 um2
SRAMs                  4,791 um2
utilization            66.2%
=====================  ==================

Utilization counts the slices and SRAMs as well as the cells and taps. The
top's own cells (about 1,890 um2 with taps after placement) fill about 6% of
the room left around the macros, so the top's outline is set by the slices and
the aspect, not by its logic. The routed figure counts the clock tree, the
hold buffers and the repairs, but not the fill.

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
* M6 straps of 0.288 um every 2.7 um and M7 straps of 0.544 um every 5.4 um
  over the whole die, slices included. The slice's M5 supply pins join the M6
  straps through a macro grid that adds only the M5 to M6 vias, and the SRAMs'
  M4 bars join the M5 straps the same way. M6 stays at 0.288 um, the only
  width that the wide V5 cut of the kit fills.
* Over a slice the M6 straps take about 28% of the M6 tracks and the M7
  straps about 24% of the M7 tracks. The crossing event bus of one port takes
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
of four VDD bumps. The array is centred on the die in y and keeps each 16 um
pad inside it, which gives 70 bumps on each rail. In x the array is moved by
less than half a strap pitch so that every bump sits on the centre line of an
M9 strap of its own rail. The bump pitch is five strap pitches and the
stagger two and a half, so each 16 um pad then covers three whole straps of
its rail, at 0 and 7 um either side. A pad that sat 0.72 um off the straps,
as before, left one of its three straps half outside.

A bump feeds each of its three straps at five points 3 um apart along the
pad. ``flow/top/bumps.py`` reads the M9 straps from the floorplan DEF and
writes these feed points to ``build/ldr_top/bumps.toml`` (1,050 on each rail
with the present die), which the sign-off configuration includes as its power
sources, and the bump centres to one source file a rail for the flow's own
grid analysis. It stops if a pad would leave the die.

Power
-----

The flow's own analysis after placement sees only the top's cells and SRAMs
(14 mW, 0.37% worst drop), because the slices' timing views carry no power.
Sign-off runs the bench's workload on the routed netlist and feeds the grid at
the bump points:

=====================  ==================
figure                 value
=====================  ==================
power                  26.2 mW
macros                 23.9 mW
clock tree             0.86 mW
static drop, VDD       5.09 mV (0.73%)
static drop, VSS       5.29 mV (0.76%)
=====================  ==================

These figures leave out the slices' own current, which sign-off takes from the
slice's own run once that run exists. The top's limit of 2.5% must then hold
with all four slices drawing.

Spare cells
-----------

A later metal-only change may have to alter the top's own logic as well as the
slice's: the merge (``u_merge``), the connection lookup (``u_lookup``), the
replay queue (``u_queue``) and the request output (``u_request_out``). The
top therefore carries generic groups of spare cells beside these units. A
stage of the routing script (``flow/top/spares.tcl``, on the slice's
``flow/late_place.tcl``) inserts them into free sites after the clock tree is
built and before the repair on global routes, with every other cell held in
place. The tree therefore stays as it was built, and the repair mends what the
spares cost. They are not in the RTL.

We size the groups for a change of about 30 gates and 3 flops in each unit,
which is the size of a new counter with its compare or of a field added to a
word with its select. With a margin of about two, as in the slice, a unit needs
60 gates and 6 flops. Three groups of 26 gates and 2 flops give 78 gates and 6
flops. The kit has no 2:1 multiplexer, so an OAI22 or AOI22 with both
polarities of the select stands in for one.

=============  =======  ==========  ==============
cell           a group  in 13       inputs tied
                        groups      in a group
=============  =======  ==========  ==============
SDFHx1 (RVT)   2        26          2 (D)
AND2x2         4        52          8
OAI22x1        3        39          12
INVx2          4        52          4
NAND2x1        2        26          4
NOR2x1         2        26          4
AOI22x1        2        26          8
OAI21x1        2        26          6
AOI21x1        2        26          6
XOR2x1         1        13          2
BUFx2          2        26          2
BUFx4          1        13          1
HB1xp67        1        13          1
TIELOx1        6        78          none
=============  =======  ==========  ==============

Gates are LVT and flops RVT, as in the slice. The BUFx4 can drive a new load at
the end of a long net, and the HB1xp67 delay cell can fix hold on a new short
path. Gate inputs and flop data are tied low and gate outputs stay open. A tie
takes at most 14 gate inputs, which keeps its net within the slew limit of
sign-off, so a group has one tie for the flops' data and five for its 58 gate
inputs. Gates, ties and tie nets are marked untouchable, so that repair leaves
them. The flops stay free, because an untouchable flop stops the tree builder.

The groups stand at the centres of equal parts of each unit's scan registers.
The merge's registers fill both the horizontal channel and the merge strip, so
the merge takes a fourth group. Each cell goes to the free site nearest its
group's centre, clear of the slices and SRAMs grown by their halo of 1.08 um,
placement blockages and routing obstructions. Detailed placement then moves only
the spares, by the few sites that pin access needs, and fixes them there (FIRM).
The centres below are those of the routing stage's report
(``$(TOP)/spares.txt``).

=============  ======  =========  ==========================================
unit           groups  registers  centres (x, y in um)
=============  ======  =========  ==========================================
merge          4       1,862      channel (224, 109), (278, 108);
                                  merge strip (296, 71), (295, 129)
lookup         3       58         lookup strip (322, 101), (322, 108),
                                  (324, 123)
queue          3       331        merge strip (298, 91), (302, 106),
                                  (301, 127)
request out    3       117        lookup strip (327, 99), (328, 119),
                                  (322, 150)
=============  ======  =========  ==========================================

The flops of a group hang on the ungated leaf of registers nearest the group's
centre, judged by the distance of its buffer and of its sinks' mean place, with
20 um more for each spare flop that the leaf already took. They become sinks of
the tree that is already built. A first choice, the largest leaf among each
unit's registers, put twelve spare flops on one leaf up to 60 um from its
sinks, and sign-off's clock slew reached 67 ps against 60 at TT. They follow one another on one of the top's own chains (64 to
66), in front of a chain flop of that leaf, and take scan enable from it. The
slices' chains are not touched. The stage prints the chain lengths again in the
routing log, and the shift check reads them there: chains 64 to 66 hold 837,
836 and 836 flops with the spare flops, and chain 67 holds 169.

A first trial inserted the groups after global placement, before the tree, as
the slice's targeted groups are. The 26 new sinks changed the clustering of the
``clk`` tree (265 clock buffers against 307), the slices' registers came 28 to
44 ps ahead of the top's mean at SS in flat timing, hold repair added 1,570
buffers against 910, and one path from ``scan_in[66]`` missed hold at SS by
1.1 ps in flat timing. With the spares after the tree, flat timing passes.

The 13 groups take 442 cells and 46.8 um2. With them the top gives, at
sign-off in release 1.4 (run 24):

=====================  ==================  ==================
figure                 release 1.3         with spares
=====================  ==================  ==================
setup WNS, SS          +25.9 ps            +72.7 ps
hold WNS, FF           +7.1 ps             +2.6 ps
flat timing            +18.5 / +8.0 ps     +18.4 ps / +8.7 ps
utilization            66.2%               66.3%
cell area              1,860.8 um2         1,941.6 um2
SLVT share             7.1%                9.4%
=====================  ==================  ==================

A later metal-only change may reconnect any spare gate's inputs from its tie to
nets of its unit and use its output, and may use a spare flop for new state by
cutting its data input from the tie. The flop keeps its clock and scan links,
so the tree and the chains stay as they are. Note that a spare flop is clocked
from ``clk`` ungated, while most data registers of the four units sit behind
clock gates. A new register that should follow such a gate must hold its value
through an AOI22 or OAI22 at its data input, selected by the gate's enable.

Clock trees
-----------

Both clocks enter at the middle of the south edge. Each slice reaches its
registers through a tree of its own, whose delay its timing views give as
clock tree paths on the ``clk`` and ``reg_clk`` pins. The tree builder takes
that delay as the insertion delay of the slice's pin, so the pin is reached
earlier by that much and the slice's registers line up with the top's own.
Views of a placed slice have ideal clocks and give no delay. Their ``clk``
pin also carries the load of every register in the slice (1.4 pF), which no
buffer drives within the slew limit, so the top's timing against such views
means little.

* Cells: RVT buffers from BUFx4 to BUFx12f, with BUFx12f at the root.
* Clusters of at most 24 sinks within 40 um, 20 ps of skew and 50 ps of
  slew at the registers.
* Trunks on M5 to M7, estimated with the wire values of M5 (19 ohm/um
  against the platform's 51 for clock wires).
* The three SRAMs are taken off the clock before the tree is built, since
  the builder would put them on one macro tree with the slices, far ahead of
  the registers that talk to them. Each then gets a BUFx4 of its own beside
  its pin, driven from the net above the nearest ungated leaf, so that it
  sits as deep in the tree as the registers do. A leaf behind a clock gate
  would stop the SRAM's clock with the gate.

After the tree the SDC is read again with the tree marked as built, so the
port delays count from the registers' mean arrival. Setup is repaired with
``scan_en`` held low and hold with it free, at SS and FF together, with a
margin of 8 ps. A second pass in shift mode repairs hold on the register
port's crossings from ``reg_clk`` into ``clk``, which the functional mode
excludes but shift mode times as one clock. The ``clk`` tree is about 155 ps
later there, because it waits for the slices' deeper tree.

The arrivals after the ECO, from ``build/ldr_top/eco_levels.rpt``, against
the routed slice's views, with a tree of 256 ps on ``clk`` and 94 ps on
``reg_clk`` at SS (143 and 61 ps at FF),
are midway between early and late, in ps. A slice's registers count from its
pin arrival plus its own tree.

=========  ======  ========  =========  ========  ================
clock      corner  top min   top mean   top max   slice registers
=========  ======  ========  =========  ========  ================
clk        SS      418       425        442       422 to 427
clk        FF      215       220        226       232 to 236
reg_clk    SS      264       268        271       271 to 289
reg_clk    FF      148       150        157       165 to 175
=========  ======  ========  =========  ========  ================

On ``clk`` the slices' registers come at most 3 ps after the top's mean at
SS and 16 ps at FF, where the slice's own tree shrinks less than the top's.
On ``reg_clk`` they come up to 20 ps after it at SS and 25 ps at FF. The
ports' hold budgets, timed by the slice's views, still pass. The tree takes
321 buffers on ``clk`` (2,492 sinks) and 32 on ``reg_clk`` (177 sinks).

Routing
-------

=========  ===========================================================
layers     use
=========  ===========================================================
M1         pin access only
M2 to M7   the top's signals; over the slices only M6 and M7
M5 to M7   clock trunks
M8, M9     supply only, fed from the bumps
=========  ===========================================================

The slices take M1 to M5 and have their supply pins on M5, so the event
buses, the request spine and the scan chains of slices 0 and 1 cross them on
M6 and M7. The top uses about 5% of its tracks. At the first adjustments
(0.45 on M2) the horizontal channel between the slice rows overflowed on
M2, so the global router keeps 30% of M2, 20% of M3 and 10% above. After the
repair on global routes nothing overflows, and detailed routing starts only
where setup misses by less than 10 ps. Before it the free rows are filled
with decaps and fillers (about 101,300 cells), so the router sees the decaps'
M1, which decaps placed after routing could break. The events of ports 1 and
3 cross the west slices with no repeater on the way, and each gets one in the
channel beside its slice pin (260 in all): without them the slice pins'
load at the end of 150 um of M6 left their edges up to 18 ps over the slew
limit of the slice's view.

=========================  ==================
figure                     value
=========================  ==================
wire (M2 to M7)            196,983 um
on M6 and M7               62,681 and 33,997 um
vias                       117,618
router violations          0
setup WNS after routing    +53.1 ps (flow), +40.5 ps (sign-off)
hold WNS after routing     +10.1 ps (flow), +9.9 ps (sign-off)
SLVT share                 7.9% of the top's cells
cells                      12,123, of them 1,328 for hold
=========================  ==================

The finish extracts the routed layout with the platform's rules (one set
serves both corners), writes the netlist and the SPEF, and reports setup at
SS and hold at SS and FF. The ECO then repairs what still fails on those
wires, first in shift mode and then in the functional mode, each in a session
with that mode's constraints. It keeps 5 ps of hold in hand, because
sign-off's extraction read up to 5 ps less than the flow's. Unchanged cells
are locked while the new ones are legalized, only the touched nets are
routed again, and the old fill goes back wherever nothing new stands. With
nothing to repair, as in the latest run, the ECO writes the finished layout
through.

``flow/top/gds_merge.py`` streams the ECO's DEF with the cells' GDS and the
slice's GDS. The kit ships no layout for its fake SRAMs and register files,
so they stay empty cells. A cell that both levels use keeps one layout.
``make image-top`` draws the placed and the routed top into
``build/ldr_top/placed.png`` and ``build/ldr_top/eco.png``.

Run times
---------

With four threads, from the synthesized top to the GDS, the stages take
about 110 s together (from ``build/ldr_top/times.txt``). The two GDS merges
take most of it.

=========  ====
stage      s
=========  ====
floorplan  1
place      6
cts        8
cts_shift  3
route      13
finish     2
gds        34
eco_shift  4
eco        3
eco_gds    35
=========  ====

Checks
------

``scripts/check_floorplan.py`` holds both placed levels to these targets:
aspect, utilization, slice places and channels of at most 12 um, macro
orientation and halos, pin sides, routing layers and scan chains.
``tests/cases/floorplan_top_bad`` is a small top that breaks several of them,
on which the script must fail.

Speed grade 1.10 GHz
--------------------

The fast top keeps the outline, slice slots, column, pins, grid, bumps and its
13 spare groups, and is synthesized at 909 ps. Its I/O delays are absolute, so
the event inputs into the slices lose the whole 43 ps. The slice views' clock
tree path is the latest register's, and at this grade that is one of the
delayed ``a4_rttvar`` registers (293.6 ps against a mean of 265.6 ps). The tree
builder balanced the slices by it, 28 ps early, and the event inputs missed by
44 ps after the tree. The tree stage therefore reads copies of the views whose
clock tree path starts at the slice registers' mean insertion
(``flow/top/tree_view.py``, set by ``TOP_TREE_VIEWS``). Sign-off and the other
stages read the views as written. The slices' registers then land within 3 ps
of the top's own at SS.
