Slice floorplan
===============

``ldr_slice`` is a rectangle with its long side east-west. Its thirteen register
files stand in two rows along the north and south core edges, and the logic fills
the band between them, where the ACK pipeline runs from the event pins on the west
edge to the request pins on the east edge. This note derives the outline, the
macro slots, the pin order and the power grid, and gives the figures of the first
placement of the full RTL. All sizes are in um.

The signed-off layout is that of the release run (run 13, the same as run 11):
die 136.512 x 98.28 (13,416 um2, aspect 1.389), utilization 62.0%, SLVT 25.9%,
setup +24.8 ps and hold +16.0 ps at sign-off, drop 0.40% on VDD and 0.42% on
VSS, power 128.6 mW and a first detailed route with no violation. Figures
further down name the run that gave them, and the earlier ones show how the
floorplan got there.

Outline
-------

The outline follows from the synthesized area. ``flow/slice/floorplan.py`` reads
it from synthesis and adds 20% to the cells for scan flops, the clock tree,
repair and hold buffers:

.. math::

   A_{core} = \frac{1.20\,A_{cells} + 13\,A_{macro}}{0.62}

=========================  ======================================
quantity                   value
=========================  ======================================
synthesized cells          25,767, of them 3,027 flops
synthesized cell area      3,377 um2
register file              8.36 x 33.6 (281 um2), 13 of them
core area at 62%           12,305 um2
core                       131.976 x 96.120 (12,686 um2, 1.37:1)
die                        136.296 x 98.280
band between macro rows    28.9
=========================  ======================================

The width is the square root of 1.4 times the area, rounded up to two sites
(0.108). The height is the width over 1.4, rounded up to eight rows (2.16) and
then given half an M4 track more (1.08), so that the pins of both macro rows land
on M4 tracks: the north row stands upright and the south row upside down, and
their pins lie half a track apart in the macro. The core starts 2.16 from the
west and east die edges and 1.08 from the north and south edges.

These figures are from the synthesis of the routed run (see Routing below). The
first placement, on the RTL before the threshold rework and with 15% of growth,
had 24,488 cells in a core of 128.844 x 93.960, and its figures under Placement
are from that run. The growth went from 15% to 20% because the clock tree, hold
repair and routing repair took the cells from 3,377 to 4,024 um2 (19%), and the
band needed the extra 2.1 um of height to route.

The plan estimated 62,000 cells and a core of about 161 x 115. The RTL came out
at under half that, so the slice is smaller and its band narrower than planned.
The outline is worked out again from every synthesis.

Tolerances
~~~~~~~~~~

The delivered die can meet 1.4:1 and 62% only to within the outline's grid
steps and the cells that the flow adds after synthesis. ``scripts/check_targets.py``
holds the final slice to the bounds derived here.

The core width *W* is rounded up to two sites and the height to eight rows
after the half track, so *W*/1.4 <= *H* < *W*/1.4 + 2.16. The die adds 4.32 to
the width and 2.16 to the height. Its aspect therefore lies between the two
cases of an exact height and a height one full step over:

.. math::

   1.4\,\frac{W + 4.32}{W + 6.048} \;\le\; \frac{W + 4.32}{H + 2.16} \;\le\; 1.4\,\frac{W + 4.32}{W + 3.024}

At *W* = 132.192 this gives 1.3825 to 1.4134, and the check takes 1.382 to
1.414. The width step (0.108) is already inside this range, since the height is
worked out from the rounded width. The bounds move by about 0.00013 per um of
width, so they hold for a core within 4 um of today's (about 6% of its area).
The delivered die is 136.512 x 98.280, aspect 1.389: the height step took 1.70
of its 2.16.

Utilization moves for three reasons:

* The rounding makes the core larger than planned, by up to 2.16/*H* in height
  and 0.108/*W* in width (2.3% together). This lowers utilization by up to
  1.4 points.
* The taps are not in the planned sum. 3,512 of them (0.029 um2 each) add 0.8
  points.
* The 20% of growth covers the scan flops, the clock tree and the repair and
  hold buffers. Each point of growth moves utilization by
  0.62 *A*\ :sub:`cells` / (1.2 *A*\ :sub:`cells` + 13 *A*\ :sub:`macro`),
  which is 0.27 points with 3,404 um2 of synthesized cells. The growth came out
  at 19% on the first routed run and 21.5% on run 08, and we allow 15 to 25%.

==========================  ==========  ==========
case                        lowest      highest
==========================  ==========  ==========
growth                      15%         25%
rounding of the core        +2.3%       none
utilization                 60.1%       64.2%
==========================  ==========  ==========

Run 08 has 62.1%: 4,136 um2 of cells, 102 um2 of taps and 3,652 um2 of register
files in a core of 12,706 um2, which is 1.8% larger than planned.

Macro slots
-----------

Each register file has all its pins on one edge, on M4. Two macros of a pair face
each other across a channel of 10.0, which holds their address and write-data
drivers and the read multiplexer. The west macro of a pair is mirrored (MY) and
the east one is not (R0). Pairs stand back to back, so no row is left between
them.

=================  ==========  ==========  ====================================
slot               x           y           orientation
=================  ==========  ==========  ====================================
next_send          2.188       63.600      MY, pins east, channel of 6.0
ring_b0_m0, m1     16.540      63.600      MY and R0 at 34.884
ring_b1_m0, m1     43.324      63.600      MY and R0 at 61.668
filter_m0, m1      95.404      63.600      MY and R0 at 113.748
ring_b2_m0, m1     16.540      1.080       R180 and MX at 34.884
ring_b3_m0, m1     43.324      1.080       R180 and MX at 61.668
window_m0, m1      95.404      1.080       R180 and MX at 113.748
=================  ==========  ==========  ====================================

* The north row runs from the west edge: the next-send macro beside the send
  writer, ring banks 0 and 1, a gap of 22.2 for the register port, and the
  filter state. The south row holds ring banks 2 and 3 below banks 0 and 1, a gap
  of the same width for clock, reset and scan pins, and the window state.
* The south row is turned upside down (R180 and MX), so that the read data pins
  of every macro sit at the end next to the band. Read data is the late side of
  the macros. The clock, enable and write pins are at the far end.
* The state pairs leave a strip of 12.1 east of them for the discriminator and
  the request FIFO. The A4 loop sits in the band between the filter and window
  pairs.
* The corner below the next-send macro is free of macros and takes the event
  input registers and the send writer next to the west pins.
* Rows stop 1.08 beside, above and below each macro.

The mirrored macros (MY and R180) have their pins on the east edge, and the
macro width (8.36) puts that edge 8 nm off the M5 tracks that the upright ones
see. On the first routes an M5 track then ran right over the pins, and every via
dropped from it onto a pin reached into the macro and met an M4 supply bar. The
floorplan script moves each mirrored macro east, by 16 to 28 nm, until an M5
track runs half a pitch (0.024) outside its pin edge, as it does for the upright
ones. The table gives the positions after that shift.

The shift did not cure every pin. The M4 supply bars of the register file begin
0.024 behind the pin edge, and 52 of its 210 pins lie in line with a bar. The
bars are 0.096 wide, so M4 needs 0.072 of space to them, and a via on either of
the two M5 tracks over the pin edge (0.024 and 0.072 inside the macro) breaks
that rule or lands on the bar. The router still took those tracks for nets that
run along a macro column on M5, such as the read enable shared by four macros.
The floorplan therefore blocks both tracks on M5 over the full height of every
macro. Each blockage is one track wide, so the tracks beside it keep their
normal spacing, and the pins are reached on M4 from the channel.

The floorplan script finds each macro by its RTL instance name, which is the slot
name with the prefix ``u_``, and fails if a slot matches no instance or a macro
has no slot.

Channels
--------

Every net of a macro leaves through its channel into the band, up to 420 in a
bank channel. On the first placement the placer filled the channels with logic,
and global routing then crowded at their mouths. Soft blockages over all seven
channels keep logic out, and leave them to the macro nets and to repair buffers. A second soft blockage,
eight rows deep and 1.5 wider than the channel on each side, lies in the band in
front of each channel's mouth, where the read multiplexers had crowded the rows
that the macro nets cross.

=======================  ===============  ==============
figure of the placement  without          with blockages
=======================  ===============  ==============
tightest gcell           133%             120%
tracks above 115%        959              309
=======================  ===============  ==============

These figures are from the RTL before the south row was turned. With the turned
row, a global route of the placed slice ends with no overflow after seven rounds,
at 28% of the tracks. Its tightest gcell asks for 120% of what detailed routing
fills with ease, and 10.7% of the die lies above 100%.

Pins
----

Routing stays on M1 to M5, because the top runs its buses over the slice on M6
and M7. Pins on the west and east edges use M4 and those on the north and south
edges M5, two tracks apart. Every bus keeps its bit order, bit 0 at the south or
west end, so that the top's buses reach the slice without crossing.

=============================================  =====  =====  ================
pins                                           edge   layer  stretch
=============================================  =====  =====  ================
sr_valid, sr_data, sr_ready, ack_valid,        west   M4     y 36.68 to 59.44
ack_data, ack_ready (132)
rq_valid, rq_data, rq_credit (57)              east   M4     y 36.68 to 59.44
reg_req, reg_write, reg_addr, reg_wdata,       north  M5     x 72.09 to 90.23
reg_ack, reg_rdata (80)
clk, reg_clk, rst_n, reg_rst_n, scan_en,       south  M5     x 72.09 to 90.23
scan_mode, scan_in, scan_out (38)
=============================================  =====  =====  ================

The event and request pins face the band, 2.0 clear of the macro rows. The north
and south stretches are the macro gaps, 2.0 clear of the macros on each side.
``clk`` and ``reg_clk`` are fixed at the middle of the south stretch (x 80.70 and
81.66), so that the top feeds both from one point.

Power grid
----------

The slice has one supply pair, VDD and VSS, with its pins on M5.

=======  ========================================================  ==========
layer    shapes                                                     joins
=======  ========================================================  ==========
M1, M2   rails on every row, 0.018 wide                             M1 to M2
M3       straps 0.09 wide, pairs 0.27 apart, pitch 10.8            M2 to M3
M5       straps 0.12 wide, pairs 0.072 apart, pitch 5.4, to the     M2 to M5
         die edge, where they become the slice's pins
M5       one more pair 0.3 inside each end of the rows of every     M2 to M5
         macro channel, also to the die edge
M5       one more pair over each state macro column, halfway       M2 to M5
         between the filter macro's far edge and the strap over
         it, also to the die edge
M5/M4    the same M5 straps cross each macro and drop onto its M4   M4 to M5
         supply bars (one every 0.768)
=======  ========================================================  ==========

A macro is 8.36 wide and a strap pair 0.31, so at a pitch of 5.4 every macro is
crossed by at least one VDD and one VSS strap. The top reaches the M5 pins from
M6.

The rows of a bank channel are 7.8 long, which the 5.4 pitch cannot serve at
both ends. The clock feed buffers of the register files stand at the die-edge
end of each channel, and without the channel pairs their current ran up to 5 um
along the 0.018 rails to the next strap. ``flow/slice/pdn.tcl`` places the
channel pairs from the channel boxes of the floorplan. Where a pair would cross
an M3 strap of the other net, the grid generator leaves out that strap of the
pair, as at the west end of the ``ring_b0`` channel.

Taps are TAPCELL_ASAP7_75t_R, at most 25 apart in each row and at both ends of
every row piece, 3,476 in all. The sign-off tap rule (30) passes.

Scan
----

After the floorplan every plain flop becomes the mux-D scan flop of the same drive
and threshold (SDFHx1 to x3). The kit has no scan flop with Q, so synthesis maps
to DFFHQN and every chain inverts at each flop. The ten flops of the reset
synchronizers and of the register handshake's synchronizers stay plain.

After a first global placement the scan flops are sorted by clock and walked in a
serpentine over strips 10 high, and the walk is cut into chains of equal length.
No chain mixes clocks or leaves the slice. The spare groups' 138 flops are spliced
into the ``clk`` chains later, at their places, so the final lengths differ
from those at the cut.

=========  ===========  ==============  ==========================
chains     clock        flops at cut    flops with the spare flops
=========  ===========  ==============  ==========================
0 to 14    clk          197 or 198      197 to 225
15         reg_clk      65              65
=========  ===========  ==============  ==========================

Placement
---------

Placement is timed at the slow corner with the functional constraints: 5% derates
on cells and nets, 10% on the register files, 30 ps of setup uncertainty and
ideal clocks. ``scan_en`` is held low by those constraints, so the flow frees it
while slew and load are repaired, and it gets a buffer tree for shift. Every
switching port gets a BUFx4 before the first repair, so that setup and hold repair
see its delay. Repair first works without SLVT and then with
it, and SLVT is then given back to LVT wherever a cell keeps 15 ps of slack, down
to 22% of the cells.

==================================  =================
figure                              first placement
==================================  =================
cells (taps and macros apart)       28,288
cell area                           3,723 um2
utilization (cells, taps, macros)   61.8%
SLVT, LVT                           22.0%, 28.9%
setup WNS, TNS at SS                +4.2 ps, 0
hold WNS at SS (ideal clocks)       +10.8 ps
global route overflow               0 (tightest gcell 120%)
==================================  =================

The latest paths are those of the filter around the A4 loop. The A2 bypass select
into the filter's spread register (``u_filter.a3_spread``) and the EWMA update
(``u_filter.a4_srtt``, ``a4_rttvar``) have 4 to 12 ps of slack, and the read of
ring bank 3 into lane 15 has 10.5 ps. The threshold's next value
(``u_discriminator.a4_thr``) has 24 ps, and it must keep 50 ps after routing for
the ECO, so it is the path to watch.

Spare cells
-----------

The ECN-aware change of the interface specification (section ECO revision) was
pending when the base was laid out. The ECO may add or resize at most 200
instances and move at most 400 in a slice, and its flops must join existing
clock leaves and scan chains. Written at nets of the base, the change needs 72
flops and about 480 gates, so the base carries spare cells that the ECO
reconnects. A stage of the placement script (``flow/slice/spares.tcl``) inserts
them after global placement and before repair. They are not in the RTL.

We size one generic group from the hand count of the change. The hand count is
the patch as synthesis maps it onto the group's functions (run 21): 484 gates and
72 flops. The kit has no 2:1 multiplexer, so an OAI22 or AOI22 with both
polarities of the select stands in. The group has middle drives, which the
patch's long nets need.

=============  =======  ==========  ==========  ===========
cell           a group  in 46       the patch   margin
                        groups      uses
=============  =======  ==========  ==========  ===========
SDFHx1 (RVT)   3        138         72          1.9
AND2x2         6        276         129         2.1
OAI22x1        5        230         103         2.2
INVx2          5        230         93          2.5
NOR2x1         2        92          31          3.0
AOI22x1        2        92          33          2.8
OAI21x1        2        92          31          3.0
AOI21x1        2        92          12          7.7
BUFx2          2        92          22          4.2
XNOR2x1        1        46          10          4.6
XOR2x1         1        46          10          4.6
NAND2x1        1        46          10          4.6
TIELOx1        6        276         none        
=============  =======  ==========  ==========  ===========

Gates are LVT and flops RVT, as the base's flops are. A margin of about two on
each type leaves the mapping a choice of place, and the types that the patch uses
most are the ones in short supply beside the units. Gate inputs and flop data are
tied low and gate outputs stay open. A tie takes at most 14 gate inputs, since
sign-off limits slew to 0.32 ns and a tie with 60 inputs gave 0.78 ns in a trial.
Gates, ties and tie nets are marked untouchable, so that repair leaves them. The
flops are left free, because an untouchable flop stops the tree builder.

The groups stand at the centres of equal parts of the registers at which the
change meets each unit, as many as the hand count needs there. The first layout
with groups spread over whole units left the halved raise's gates in nine groups
and missed setup by 17 ps, so the discriminator is split into its threshold and
its hole depths.

=============  ======  ===============================================
unit           groups  registers that place them
=============  ======  ===============================================
events         14      ``a1_sack_slot``, ``sack_q``, ``ecn_q``, ``base_psn_q``
state          9       ``a3_deep``, ``a2_sack_slot``, ``a3_filter``
threshold      9       ``a4_thr``, ``a4_over_whole``, ``held_*``, ``raise_*``, ``lower_*``
holes          7       ``a4_hole_depth``, ``a4_reorder``
register port  4       ``thr_*``, ``replay_timeout``
bridge         2       ``rdata_hold_q``
filter         1       ``a4_ecn_frac``
=============  ======  ===============================================

Each group fills rows of at most 7 um around its centre, nearest rows first, on
free sites. Fixed cells, the macros grown by 1.2 um, the soft blockages in front
of the channel mouths and the channel straps' obstructions are kept clear, so the
first route keeps its mouths and clearances. In the macro band a row height is
cut into segments, and only a segment beside the centre is taken. Detailed
placement then moves a cell by the few sites that the supply's via stacks need,
and the stage fixes the spares there.

The flops of a group hang on the clock net of a named register of their unit
before the tree is built, so they become leaves of the tree. The register port's
groups take the gated clock of the settings, which is where ECN_LIMIT lives. The
flops of a group follow one another on a scan chain, in front of the chain flop
nearest the first of them. A chain thus gains one long link, and the group's own
links run between flops of one leaf. The stage prints the chain lengths again
after the splice, and the shift check reads them. The slice keeps 16 chains.

The 46 groups take 1,748 cells and 203 um2, which raises utilization from 62.0% to
63.8% (run 21). That is still inside the band of 60.1 to 64.2% that the outline
was derived with. Outline, pins, macros and the power grid do not change.

Spares for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO can neither add nor resize a cell, so the spares must also cover
the repair that the patch needs and the cells of the base that its late paths
pass. The base takes them in its last stage, in the fill of the routed layout
(``flow/slice/late_spares.tcl``, ahead of the last stage's own repair):

* SLVT twins of 254 base cells (``flow/slice/eco_twins.txt``). 74 carry release
  1.3's list of the cells that its ECO swapped, and of those on the paths under
  10 ps of the first metal-only trial, to the present netlist: registers by
  name, other cells by the registers ahead of and behind them
  (``scripts/eco_twin_map.py``). The other 180 are the base cells that are not
  SLVT on the worst path into each patch endpoint under 25 ps of an ECO layout
  built with the first 74 (``make eco-late-cells``), less one hold buffer that
  the last stage's hold repair puts back in RVT. The flops launch the paths
  that the patch lengthens, through the threshold's halved raise, the hole
  depths and the state's hit bits, and a metal-only ECO can't swap them later.
  The SLVT recovery of the earlier stages runs before the swap, and the gates
  are marked untouchable.
* A repair spare at each of the 69 places where release 1.3's repair put a
  buffer, of the drive that repair chose there, in SLVT
  (``flow/slice/repair_spares.txt``). The places are release 1.3's, and the
  present placement differs from it, so they no longer follow the patch's nets.
  Buffers within 10 um share a tie.
* One HB1xp67 delay cell beside each targeted group, on the group's flop tie,
  for hold on a patch path.
* A sparse layer of 8 groups over the units that the change does not touch:
  match lanes 2, send writer 1, ring read 1, filter 2, request FIFO 2. A group has
  2 each of AND2, OAI22 and INV, one each of NOR2, AOI22, OAI21, AOI21, XOR2,
  NAND2 and HB1xp67, and two BUFx4 in SLVT for long nets. It has no flops. On
  the routed base a spare flop joins a leaf that the tree has already balanced,
  and in trials two flops a group cost the base 20 ps of setup and 28 ps of hold
  before its last repair and left it 1.9 ps short of its 15 ps aim after. A
  later fix takes new state from the 66 flops of the targeted groups that the
  ECN change leaves free.

The late cells go to the free site nearest their aim, with the other cells held
in place, and only the nets whose pins changed are routed again. The check of
targets fails if any twin is not SLVT in the final layout.

The area for these spares is short. The band ends at 64.2%, and the late spares
take 282 cells and 23.2 um2, so the targeted groups keep their margin of about
two and the sparse layer stays at 8 groups. The base then uses 64.1% of the
core.

=============================  ====================
figure (flow, run 27)          base with late spares
=============================  ====================
cells added late               282 (23.2 um2)
utilization                    64.1%
SLVT share                     26.6%
setup WNS, SS                  +10.6 ps
hold WNS, FF                   +11.5 ps
threshold slack                +116.7 ps
=============================  ====================

Clock tree
----------

Both clocks get a tree of RVT buffers: a BUFx16f at the root and BUFx4f to
BUFx12f below it, clusters of at most 24 sinks within 30 um, 45 ps of slew at the
sinks and a skew bound of 25 ps. Clock wires are estimated with the M5 values
(19 ohm/um) instead of the platform's 51 ohm/um, because the trunks run on M4
and M5. Without the skew bound the tree builder spends skew on data paths, which
moves the registers on port paths away from the mean arrival that the port
budgets count from.

The register files need care. On ``clk`` itself their 26 clock pins (25 fF each)
would go to a macro tree of their own, clocked apart from the flops. The flow
takes them off ``clk`` before the tree is built and gives each file a BUFx12f
beside its clock pins, fed from ``clk``. The tree builder balances through such a
buffer as it does through a clock gate, so the files end up on the register tree.
A first attempt hung the files on the finished tree, at the parent of the nearest
leaf buffer: they came out 60 to 80 ps late, and the extra load on the upper
levels spread the flops by 45 ps.

The insertion delay from the ``clk`` pin of the final layout, on extracted
wires, is written to ``$(SLICE)/final_insertion.txt`` for the top, which balances
its own registers against the mean:

=============  ======  ==========  ===========  ==========
sinks          corner  min (ps)    mean (ps)    max (ps)
=============  ======  ==========  ===========  ==========
2,958 flops    SS      261.9       270.9        279.1
13 reg. files  SS      268.3       272.4        276.1
2,958 flops    FF      138.8       145.0        150.0
13 reg. files  FF      143.0       147.6        151.5
=============  ======  ==========  ===========  ==========

The estimate after the tree was 285 ps at SS, so routing on M4 and M5 took 14 ps
off the placement's estimate.

``reg_clk`` has 69 flops behind three levels, at 140 ps and 0.9 ps of skew. The
19 clock gates sit about 170 ps ahead of their registers, which the tree
balances.

After the tree the constraints are read again with ``clock_tree_built`` set, so
that the port delays count from the mean arrival of the propagated clocks. SS and
FF are loaded together in one session, so hold is repaired at both corners in
one pass, against a margin of 5 ps. The clock cells are held during repair,
because setup repair resized a BUFx8 high in the tree to a BUFx4f and moved a
whole branch 50 ps late. The threshold's next value is repaired against 60 ps
more setup uncertainty than the rest, so that it keeps its 50 ps after routing.
SLVT is then given back to LVT down to 24%.

Routing
-------

Signals and clock trunks stay on M2 to M5 (``top_layer`` and ``top_supply_layer``
are M5), below the top's buses on M6 and M7, and M1 serves pin access only. The
placement's global route used M2 to M5 at 22, 30, 35 and 21% with no overflow.
Every cut of layer capacity that we tried (5 to 45%, on any layer) left gcell
edges over the cut capacity at the corners of the macro rows and in the die
margin below the south row, so the global route runs with no layer adjustment.
Cuts in small regions at the row ends did not spread the nets either.

The flow routes in this order:

* A global route, then repair of slew, setup and hold on the global routes
  (up to three rounds, each followed by a fresh global route), with the clock
  cells held. Repair aims at 15 ps of setup and 10 ps of hold, the headroom that
  the ECN-aware ECO needs.
* A gate: no gcell edge over capacity and a setup WNS of at least -10 ps.
  Otherwise the stage stops.
* Detailed routing on four threads, without timing. With timing, the router
  spaced late nets wider and ran out of tracks in the band (286 violations
  left, against 51 without).
* Up to six clean-up rounds: the nets named in the violations lose their wires,
  get new global routes and are routed first in the next call.
* The stage stops on any violation that is left.

These changes took the route from 286 violations to none:

=============================================  ==========
change                                         violations
=============================================  ==========
first route, 15% growth, timing-driven         286
detailed route without timing                  107
mirrored macros moved onto the M5 pin track    49
growth 20% (band 28.9 instead of 26.8)         49 to 51
clean-up rounds                                7
M5 blockages over the macro pin edges          0
=============================================  ==========

The 7 left before the blockages lay at pins in line with a supply bar (see Macro
slots), such as ``ren_in`` of ``u_ring_b1_m1`` and ``u_ring_b2_m1``. The router
had reached them with a via from an M5 track over the pin edge, whose M4 patch
ran into the bar. With the RTL of the reworked register bridge the route without
blockages was far worse, with 87 violations after the first call and 188 after
the clean-up. Most of those lay at the north corners of ``u_ring_b2_m0``, at
the mouth of its channel. They went away together with the pin violations when
the blockages and the channel straps (see Power grid) came in. Which of the two
cleared them was not tried apart.

With the blockages and the channel straps, both netlists route clean:

==================================  =================  =================
netlist                             first call         after clean-up
==================================  =================  =================
reworked register bridge (current)  0 and 157          0 and 0 (one round)
register bridge before the rework   56                 0 (one round)
==================================  =================  =================

The current netlist was routed twice, with the east channel straps 12 nm apart,
which gave a different placement. The 157 of the second run and the 56 of the
older netlist lay at the mouths of the ``ring_b0`` and ``ring_b2`` channels and
round the north-west corner of ``u_ring_b2_m0`` (x 15.4 to 25.8, y 34.6 to 36.9
and 61.9 to 63.1), and one clean-up round cleared them. None lay at a register
file pin. Those channel mouths are the tightest places of the route and are where
a larger change of the netlist would show first.

Port buffers at placement and the higher repair aims (see Placement and the
ECO) changed the placement, and the first call then met 1,183 violations. They
lay at the same corners and at the north-east corner of ``u_ring_b3_m1``
(x 70), signal against signal on M2 to M4 over read multiplexers. Each of two
changes halved the count, and together they let the first call close:

===========================================  ==========
change                                       first call
===========================================  ==========
port buffers and repair aims                 1,183
mouth blockages                              534
rows 1.08 clear of the macros, no mouths     573
both                                         0
===========================================  ==========

A second strap pair over the ring banks' mirrored macros (see Power) brought
back 163 violations with the pair in the wider gap and 396 with it on the far
side, so those macros keep a single pair.

Figures of the routed run, on four threads:

==================================  =========================
figure                              routed slice
==================================  =========================
cells (no taps, fillers, macros)    32,137
utilization                         62.1%
SLVT, LVT                           25.8%, 24.6%
wire length                         245 mm on M2 to M5, 342,000 vias
global route overflow               0
router violations                   0 after routing, 0 after the ECO
setup WNS at SS, extracted          +11.5 ps routed, +4.2 ps after the ECO
hold WNS at SS and FF, extracted    +21.0 and +6.3 ps routed, +30.8 and
                                    +12.3 ps after the ECO
threshold's next value              +98 ps
stage times                         cts 47 s, route 105 s, finish 5 s, ECO 22 s,
                                    each GDS 22 to 23 s
==================================  =========================

Finish and ECO
--------------

The finish stage fills the rows with fillers of each threshold around the taps
(no decap, which can break spacing to wires placed before it), connects the
supplies, writes the database, DEF and netlist, extracts parasitics with the
platform's rules and writes the GDS. The platform's rules hold one set of
values, so one SPEF serves SS, FF and TT. The GDS merges the cells' GDS of the
three thresholds. The kit ships no GDS for ``fakeregfile_128x64``, so each
register file is an empty cell, and ``flow/gds_merge.py`` names it in its log.

The ECO stage always runs on the finished layout with its SPEF. It gives SLVT
back to LVT down to 26%, and a swap stands only where the cell keeps 15 ps, which
needs no new wires. Where setup misses 15 ps, hold misses 8 ps, the threshold's
50 ps fail, or a port meets logic
without a buffer (sign-off wants one at every port that switches), it removes
the fillers, puts a BUFx4 on each such port, repairs timing, legalizes, destroys
the wires of every net whose cells were added, moved or resized, routes them
again and fills again. It writes the final layout, which the views, the GDS and
the sign-off configuration use. On the routed run it took SLVT from 31.3% to
25.8% (1,695 cells), buffered 161 ports, added 61 hold buffers and routed 452
nets again, with no violation left.

Power
-----

The supply grid is described under Power grid above. Its M5 straps are the
slice's supply pins, which the top joins from M6. Power and static drop come from
the sign-off command's layout checks on the routed run, with the bench's workload,
and with each supply fed ideally at its M5 pin shapes (75, and 96 with the channel
straps). Because every M5 strap is a pin, the drop arises below M5, in the via
stacks, the rails and the macros' M4 bars.

==========================  ===================  ===================
figure                      without the channel  with the channel
                            straps               straps
==========================  ===================  ===================
power                       128.4 mW             128.6 mW
of it, register files       114.2 mW             114.2 mW
of it, clock tree           2.3 mW               2.5 mW
leakage                     1.8 mW               1.8 mW
static drop, VDD            1.09% (7.6 mV)       0.42% (2.9 mV)
static drop, VSS            0.89% (6.2 mV)       0.46% (3.3 mV)
==========================  ===================  ===================

The limit is 0.5%. Without the channel straps the worst points lay at the
die-edge ends of the bank channels (53.5, 95.3 for VDD), under the clock feed
buffers of ``u_ring_b1_m0``, and the drop there fell from 7.6 mV at the west end
of the rows to 2.6 mV at the strap 5 um away. VSS had its worst point at the
south end of the same channel (53.4, 2.7). The register files' own nodes saw
at most 3.3 mV. With the channel straps the worst points are the centres of the
state macros (``u_filter_m1`` for VDD, ``u_filter_m0`` for VSS), which are
crossed by a single strap of each net. A second pair over every macro would
lower those, but a macro grid of its own M5 straps cut the core straps at the
macro edges and left the macros apart from the rest of the grid, so the flow
keeps the core straps over the macros. The state pairs now get one more core pair
each, halfway between the far edge of the filter macro and the strap over it. The
same pair crosses the window macro below, so the slice has 102 pin shapes per net
instead of 96. The sign-off run on that grid gave 0.40% (2.79 mV) on VDD at
``u_ring_b1_m1`` and 0.42% (2.93 mV) on VSS at ``u_ring_b0_m0``. The filter macros
are no longer the worst points. The mirrored ring macros are also crossed by a
single pair, but a second pair there crosses the band beside the channel mouths
and breaks the first detailed route (see Routing).

Speed grade 1.10 GHz
--------------------

The fast grade (909 ps) lays out the same synthesized netlist in the same
floorplan: outline, macro slots, channels, pins, grid and scan are those above,
and so are the targeted spare groups and the sparse layer. Only the tree and
the late spares differ.

* Netlist. A netlist mapped at 909 ps was 3% smaller, and the outline, which
  follows from the synthesized area, then came out at 131.220 x 93.960 um,
  below the die-area goal. The 1.05 GHz netlist keeps the die at 13,416 um2.
* Clock. The EWMA into ``a4_rttvar`` launches from ``a3_sample`` behind the
  filter's clock gate, about 48 ps after the ungated leaf that captures it,
  and it stayed 16.5 ps short on global routes after three rounds of repair.
  ``a4_rttvar`` reaches no port and feeds only its own update and the filter
  word's write-back, so its 14 registers are moved behind two BUFx4f of their
  own on each of their three leaves (``CLOCK_DELAYS``). They are clocked 47 to
  59 ps later at SS, and the paths out of them keep over 300 ps.
* Repair and Vt. The stages keep their margins and Vt shares. SLVT ends at
  25.7% of the cells, and utilization at 64.0%, at the band's upper end.
* Late spares. Only the sparse layer (8 groups, 144 cells) goes in. The SLVT
  twins, repair buffers and delay cells follow the ECN change's late paths at
  1.05 GHz and are placed from that layout, so they wait for the fast grade's
  ECN revision, which will need a base with them.

Figures of run 25 (flow): setup +11.6 ps at SS, hold +10.7 ps at FF, threshold
+65.4 ps.
