Slice floorplan
===============

``ldr_slice`` is a rectangle with its long side east-west. Its thirteen register
files stand in two rows along the north and south core edges, and the logic fills
the band between them, where the ACK pipeline runs from the event pins on the west
edge to the request pins on the east edge. This note derives the outline, the
macro slots, the pin order and the power grid, and gives the figures of the first
placement of the full RTL. All sizes are in um.

Outline
-------

The outline follows from the synthesized area. ``flow/slice/floorplan.py`` reads
it from synthesis and adds 15% to the cells for scan flops, the clock tree and
repair:

.. math::

   A_{core} = \frac{1.15\,A_{cells} + 13\,A_{macro}}{0.62}

=========================  ======================================
quantity                   value
=========================  ======================================
synthesized cells          24,488, of them 2,886 flops
synthesized cell area      3,212 um2
register file              8.36 x 33.6 (281 um2), 13 of them
core area at 62%           11,848 um2
core                       128.844 x 93.960 (12,106 um2, 1.37:1)
die                        133.164 x 96.120
band between macro rows    26.8
=========================  ======================================

The width is the square root of 1.4 times the area, rounded up to two sites
(0.108). The height is the width over 1.4, rounded up to eight rows (2.16) and
then given half an M4 track more (1.08), so that the pins of both macro rows land
on M4 tracks: the north row stands upright and the south row upside down, and
their pins lie half a track apart in the macro. The core starts 2.16 from the
west and east die edges and 1.08 from the north and south edges.

The plan estimated 62,000 cells and a core of about 161 x 115. The RTL came out
at under half that, so the slice is smaller and its band narrower than planned.
The outline is worked out again from every synthesis.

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
next_send          2.160       61.440      MY, pins east, channel of 6.0
ring_b0_m0, m1     16.524      61.440      MY and R0 at 34.884
ring_b1_m0, m1     43.308      61.440      MY and R0 at 61.668
filter_m0, m1      92.232      61.440      MY and R0 at 110.592
ring_b2_m0, m1     16.524      1.080       R180 and MX at 34.884
ring_b3_m0, m1     43.308      1.080       R180 and MX at 61.668
window_m0, m1      92.232      1.080       R180 and MX at 110.592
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
* Rows stop 1.08 beside and 0.54 below each macro.

The floorplan script finds each macro by its RTL instance name, which is the slot
name with the prefix ``u_``, and fails if a slot matches no instance or a macro
has no slot.

Channels
--------

Every net of a macro leaves through its channel into the band, up to 420 in a
bank channel. On the first placement the placer filled the channels with logic,
and global routing then crowded at their mouths. Soft blockages over all seven
channels keep logic out, and leave them to the macro nets and to repair buffers.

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
M5/M4    the same M5 straps cross each macro and drop onto its M4   M4 to M5
         supply bars (one every 0.768)
=======  ========================================================  ==========

A macro is 8.36 wide and a strap pair 0.31, so at a pitch of 5.4 every macro is
crossed by at least one VDD and one VSS strap. The top reaches the M5 pins from
M6.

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
No chain mixes clocks or leaves the slice.

=========  ===========  =====
chains     clock        flops
=========  ===========  =====
0 to 14    clk          187 or 188 each
15         reg_clk      64
=========  ===========  =====

Placement
---------

Placement is timed at the slow corner with the functional constraints: 5% derates
on cells and nets, 10% on the register files, 30 ps of setup uncertainty and
ideal clocks. ``scan_en`` is held low by those constraints, so the flow frees it
while slew and load are repaired, and it gets a buffer tree for shift. Repair first works without SLVT and then with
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

The clock tree, routing, hold repair and timing at the fast corner are not done
yet.
