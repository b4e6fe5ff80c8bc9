Scrubbird-LDR plan
==================

Scrubbird-LDR is the multipath loss discriminator and replay engine of a
four-port 800G RoCE SmartNIC. It keeps the send time of every outstanding
packet of 256 paths per port, matches ACK events against those times, filters
the round-trip samples, and sends replay and probe requests to the transmit
scheduler. The block is one instance on the chip, built in ASAP7 at 1.05 GHz.

We build it as two levels. ``ldr_slice`` is a hardened partition that handles
one port, and ``ldr_top`` places it four times (``u_slice0`` to ``u_slice3``)
beside the shared merge, replay queue, connection table and register hub. The
behaviour at the ports and registers is in the interface note, which is the
specification that the testbench is written from. This note gives the
structure, the clocks, the floorplan and the budgets behind it.

Throughput
----------

An 800G port at 100-byte packets carries 800e9 / 800 = 1.0e9 packets per
second, so each slice must take one send record and one ACK event per cycle at
1.05 GHz (952 events per 1,000 cycles are needed, 1,000 are offered). Neither
stream is ever held back in normal operation. Only reset, the initialization
sweep and a reduced lane count lower the ready outputs.

Slice
-----

Each slice has five units: the send-record writer, ``LANES`` match lanes, the
filter, the discriminator and the register port. ``LANES`` is 16; the RTL
accepts 4 to 16.

Memories
~~~~~~~~

Thirteen ``fakeregfile_128x64`` macros, masked one-read one-write, with read
data 218 ps after the clock in their typical-only model.

=====================  ======  ===============================  =============================================
memory                 macros  word                             contents
=====================  ======  ===============================  =============================================
send-time ring         8       bank psn[3:2], macro path[7]     four 16-bit stamps, written under mask
filter state           2       macro path[7], word path[6:0]    srtt, rttvar, min_rtt, ecn_frac, reorder, thr
window state           2       macro path[7], word path[6:0]    base, recv, repl, hw, suspect, unset
next-send PSN          1       word path[7:1], half path[0]     psn + 1 of the latest record, valid bit
=====================  ======  ===============================  =============================================

One ACK reads all four ring banks of its path in one cycle, 256 bits of stamps.
The SACK and ECN bitmaps are rotated into slot order by ``base_psn[3:0]``,
so lane ``s`` is wired to its own 16 bits of bank ``s / 4`` and the stamps are
never rotated.

ACK pipeline
~~~~~~~~~~~~

=====  ========================================================================
stage  work
=====  ========================================================================
A0     input registers at the west edge (ACK, send record), scrub event insertion
A1     read address to the ring, filter, window and next-send macros; bitmaps in slot order; masks from the ACK alone
A2     SRAM read data; lanes form one RTT sample per slot
A3     early bypass of distances 2 to 4, newest first; reductions that need no path state
A4     the loop: late bypass of distance 1, window update, loss decision, threshold, filter updates
A5     write-back to the filter and window macros; request formatting
A6     request FIFO of 8 entries and the output register at the east edge
=====  ========================================================================

The write-back of an ACK is captured at the same edge as the A1 read of the ACK
four behind it, and the macro returns the old word. So the bypasses cover
distances 1 to 4 exactly: distance 1 in A4 from A4's own result, distances 2,
3 and 4 in A3 from the A4 output register, the A5 write data and the write of
the cycle before, held one more cycle. An ACK five behind reads the written
word from the macro. The pipeline never stalls.

The A4 loop is the slice's critical path. It holds the bypass, the window
merge and advance, the gap depth against the threshold, the replay mask and
the threshold's next value. Every term that depends only on the ACK moves to
A1 to A3. The received and replayed bitmaps stay in slot order so the loop
does no shift of its own. A3 takes the ACK's and next-send PSN's distances
from the window base as 7-bit saturated values, and at distance 1 the loop
takes the advance of the ACK ahead off them. A difference within 32 above
-2^23 would saturate low while the advance carries it to the top of the PSN
space, so A3 also flags such a difference with its low bits, and the loop
compares them with the advance. The base revision must keep 50 ps of setup slack on
the threshold's next-value path at the slow corner after routing, because the
ECN-aware revision adds a comparison and a halved step there.

A send record is written in A1 of its own pipeline, at the same edge as the A1
read of an ACK accepted with it. An ACK therefore sees every record accepted
at least one edge before it (the interface note's rule).

Top
---

A slice's request enters the top's merge buffer for its port (8 entries, with
credits back to the slice). A round-robin pick takes one request per cycle,
adds the port number and the bank of that port, and pushes it into the replay
queue, two ``fakeram_256x64`` banks interleaved by entry index into one
512-entry FIFO of 64-bit words. A skid buffer on the write side and a
two-entry prefetch on the read side let a push and a pop happen in every
cycle. An empty queue with credits available is bypassed. As a request leaves
the queue the ``fakeram7_2048x39`` connection table is read at
``{bank, port, path}``, and the 96-bit request goes to the output register at
the east edge.

Latency
~~~~~~~

======================================  ======
step                                    cycles
======================================  ======
slice, ACK accepted to request valid    7
merge buffer                            1
round-robin pick                        1
table read                              1
output register                         1
total                                   11
======================================  ======

The transmit scheduler allows 17 cycles. The other 6 are the reserve for
stages that closure may need on the spine or the table path.

Clocks and resets
-----------------

=========  =========  ==========  =================================================
clock      period     modes       use
=========  =========  ==========  =================================================
clk        952 ps     func        main clock, every pipeline and memory
reg_clk    5,000 ps   func        register port, asynchronous to clk
both       10,000 ps  shift       scan shift, ``scan_en`` = 1
=========  =========  ==========  =================================================

Uncertainty is 30 ps for setup and 8 ps for hold. Setup is timed at SS
(0.63 V, 100 C) and hold at SS and FF.

Each level synchronizes both resets. The main reset is taken on ``clk`` at both
edges: the ready and online output flops see it two edges after the pin falls,
and the logic behind them one edge later, so a transfer accepted in the last
ready cycle is taken by logic that still runs. The register reset is taken on
``reg_clk`` the same way. ``scan_mode`` hands the pins straight to the logic.
Every other flop has a synchronous reset or none, because ASAP7 has no scan
flop with an asynchronous reset.

The register port crosses from ``reg_clk`` to ``clk`` by a four-phase handshake.
The request is held in ``reg_clk`` flops and synchronized by two flops into
``clk``; the acknowledge returns the same way, and the read data is held in
``clk`` flops while the acknowledge is high. ``reg_ack`` falls only after the
``clk`` side has seen the request fall, so the port works at any clock ratio.
The ``clk`` side's handshake state follows the request and not ``rst_n``, and
no access starts while ``rst_n`` is low, so a main reset neither drops an
acknowledge nor repeats a transfer.

The minimum reset length is 8 cycles of the reset's own clock. That covers the
two-edge synchronizer, the one-edge hand-over to the logic, and the return of a
handshake that the register reset interrupted. The ``clk`` side lowers the
acknowledge of an abandoned transfer up to three ``clk`` edges after the
request falls, and the ``reg_clk`` side must not leave reset before that, so
``reg_rst_n`` must also last four cycles of ``clk``.

Scan
----

Mux-D scan with the kit's SDFH flops, swapped in by script after the floorplan
and stitched by location after global placement. Each slice has 16 chains and
the top's own logic 4. Chains never cross a slice boundary and never mix the
two clocks. The reset synchronizers are not scanned. Clock gates open on
``scan_en``.

Vt and repair
-------------

Flops and the clock tree are RVT. LVT and SLVT serve for repair, and SLVT stays
at or below 28% of each level's cells.

Port budgets between the levels
-------------------------------

==========================  ===========  ======================================  ================
path                        outside      in the top                              left in the slice
==========================  ===========  ======================================  ================
event input to slice A0     430 ps       170 ps (pin buffer, 165 um, repeater)   about 320 ps
slice A6 to merge buffer                 about 450 ps                            about 470 ps
request output to pin       475 ps       about 440 ps
register port               2.0 ns       0.5 ns                                  2.4 ns of 5 ns
==========================  ===========  ======================================  ================

The register split leaves 100 ps of the 5 ns for uncertainty and OCV.

Power
-----

IR analysis uses 3 mW per ``fakeregfile_128x64``, 4 mW per ``fakeram_256x64``
and 7 mW for the ``fakeram7_2048x39`` at full load. Thirteen macros give 39 mW
in a slice, about 2.1 W/mm2 over the estimated slice core, so the static drop
is shared as 0.5% in the slice and 2.5% in the top. The top's M8 and M9 mesh is
fed at a bump array with each rail's bumps 35 um apart.

Sizes
-----

The first estimate was 62,000 cells per slice and 25,000 at the top. The
floorplans below are sized from the measured synthesis, and the measured
counts are in the README with the run that gave them.

Floorplan
---------

The slice and top floorplans, with their derivations, are in the floorplan
notes of each level. In short:

* Slice: a rectangle of 1.4:1, long side east-west, at 62% utilization.
  Macros in two rows flush with the north and south core edges. Ring banks 0
  and 1 in the western half of the north row, 2 and 3 in the western half of
  the south row, each bank's two macros facing each other across a channel of
  about 10 um. The next-send macro at the west end of the north row, filter
  macros east in the north row, window macros east in the south row, the loop
  in the band between them. Events on the west edge, requests on the east, the
  register port on the north, clock, reset and scan at the middle of the south
  edge. Routing on M1 to M5.
* Top: the four slices in a 2 x 2 array, all R0, with channels of 10 um. A
  column east of the array holds the connection table, the replay queue, the
  merge and the output, and a band north holds the register hub and sets the
  aspect. A margin of about 6 um on the west and south edges holds port
  buffers and the clock feed. Signals on M1 to M7, with the event buses and
  request spine crossing the slices on M6 and M7. M8 and M9 carry power.

Verification
------------

* A Python reference model of the slice and top, and two Murphi models: the
  replay rules and the A1 to A5 pipeline with its bypasses.
* One self-checking top-level testbench, written from the interface note by an
  engineer who did not write the RTL, with a sustained workload run that
  measures throughput and gives the activity for power.
* The sign-off command at both levels, and the project's own checks: scan
  shift through every chain, a four-state run in which no control output is
  unknown after reset, flat timing across the hierarchy and the floorplan
  targets.

RTL freeze
----------

The RTL is frozen at commit 1f28671, after the first whole sign-off runs of
both levels. Its last changes were asked for by the crossing search (the reset
bypass on kit cells, the qualified table write flag) and by a failing bench
case (the bridge's read data held through ``rst_n``). Later RTL changes need a
failing report, review finding or test.

At freeze, 62% utilization gives the slice's outline. The top's is set by the
slice array, its channels and the east column, and comes to 66% with the
slices and SRAMs counted.

======  ===============================  ==============
level   die                              area
======  ===============================  ==============
slice   136.512 x 98.280 um (62.1%)      13,416 um2
top     359.100 x 258.390 um (66.3%)     92,788 um2
======  ===============================  ==============

ECO revision
------------

The ECN-aware change of the interface note (section ECO revision) is made as an
ECO on the frozen base layout. Macro placement, pins, pin order, outline, power
grid and clock tree stay as they are. At most 200 instances may be added or
resized and at most 400 moved in a slice, and new flops join existing clock
leaves and scan chains. The base slice therefore carries spare cells, sized from
the change's hand count (floorplan notes, section Spare cells), and the ECO
maps a hand patch onto them (``eco/README.rst``). The ECO is proved equivalent
to the patched RTL and signed off again at both levels.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.3 changed 113 cells of the ECO slice (69 repair buffers and 44 Vt
swaps), so its ECN-aware revision needed its own base layers. The revision now
shares the base revision's base layers: the ECO rewires spare cells and changes
no cell, place or fill.

* The base takes the late spares in its last stage, in the fill of the routed
  layout (floorplan notes of the slice, section Spare cells).
* Late spares: SLVT twins of the cells that the patch's late paths start from,
  a repair buffer in SLVT where release 1.3's repair put each of its 69, a
  delay cell beside each targeted group, and a sparse layer of 8 groups without
  flops over the rest of the logic band.
* The top carries 13 groups of its own in its merge, connection lookup, replay
  queue and request output, inserted after its tree, with flops on ungated
  leaves and in its own chains.
* The patch's budget at the taps (``eco/patch_times.txt``) is the present
  base's, taken before its SLVT twins went in, and is fixed, so that the patch
  maps the same way in every run. A new base netlist needs it written again.
* Repair works by substitution: it proposes buffers with every cell
  untouchable and locked, and each proposal gives way to the nearest free spare
  (``eco/README.rst``, section Metal-only layout). Sign-off's ``frozen`` check keeps
  ``base_layers``, and the goals hold cells added, resized and moved at 0.

Speed grade
-----------

The base revision has a second speed grade, with the main clock at 1.10 GHz
(909 ps) at SS, 0.63 V, 100 C, at both levels. Outline, edges, layers, Vt cap,
drop limits, scan and test, memories, the top's I/O delays and the cycle
behaviour are those of the 1.05 GHz grade, and so is the bench. The grade
must find its 43 ps in logic depth, placement, clock and repair. The 1.05 GHz
grade of both revisions stays as it is.

* Builds: ``make fast-TARGET`` runs any target of the base flow at the fast
  grade, in ``build/fast``, from the same RTL and file lists. Its constraints
  are ``sdc/ldr_slice_fast_func.sdc`` and ``sdc/ldr_top_fast_func.sdc``, and
  shift mode keeps its 10 ns constraints. The slice places the 1.05 GHz
  grade's synthesized netlist, because the floorplan sizes the core from the
  synthesized area and a netlist mapped at 909 ps came out 3% smaller, which
  moved the die below its goal. The top is synthesized at 909 ps.
* Port budgets: the slice keeps the 320 ps of the event ports and the 470 ps
  of the request ports that it has at 1.05 GHz, so its input and output delays
  fall by 43 ps (559 and 409 ps). The top's I/O delays are absolute, so the
  top's own wires from its ports to the slices lose the 43 ps. At 1.05 GHz the
  top's event paths into the slices had 77 ps of slack.
* Path classes: each slice stage reports its worst path at SS in each class
  (``STAGE_classes.txt``): the A4 loop (the A2 bypass select into
  ``a3_spread``, the EWMA into ``a4_srtt`` and ``a4_rttvar``, the threshold's
  next value), the ring reads into the lanes' stamp subtraction, the A1
  registers (``a1_stamp``, ``a1_ring_select``) into the lane samples, the
  event inputs, the register files, and the rest.
* Clock: ``a4_rttvar`` reaches no port (the state-cone proof). It feeds its
  own update and the write-back of the filter word, whose paths keep over
  300 ps, so its 14 registers are clocked two RVT buffers later than their
  leaf (``flow/slice/useful_skew.tcl``). The paths into it (the EWMA from
  ``a3_sample`` and ``a4_srtt``) gain about 50 ps at SS. Hold into those
  registers is repaired with the rest at SS and FF.
* RTL: none changes unless a placed report shows a path that placement and
  repair cannot close. A change would keep the cycle behaviour at the ports,
  be proved equivalent to the frozen RTL, pass the bench, and go in through
  the fast grade's own file list.
* Repair and Vt: the repair aims of the 1.05 GHz grade, with SLVT at most 28%
  of each level's cells and the slice's utilization within 60.1 to 64.2%.
* Spares: the 46 targeted groups and the sparse layer of 8 groups are carried,
  and so are the top's 13 groups, so that the ECN revision can follow at this
  grade as a metal-only change. The late ECO spares of the 1.05 GHz base (SLVT
  twins, repair buffers and delay cells) are placed by that revision's paths,
  which are not known at this grade, so they wait for that job.
* Power: reported at 1.10 GHz. Drop must stay within 0.5% in the slice and
  2.5% at the top at the faster clock's power.
* Sign-off: ``ldr_slice_fast`` and ``ldr_top_fast``, with the own checks at
  909 ps, and ``make handoff REVISION=fast``.

A first trial placed release 1.4's 1.05 GHz netlist at 909 ps. Timed before any
repair, the A4 loop missed by 21.6 ps (23 cells deep), the ring reads into the
lanes by 23.4 ps (14 cells) and the A2 next PSN into ``a3_open_base`` by
20.5 ps (17 cells). The flow's own repair met 909 ps at placement and after the
tree, but after global routing the EWMA into ``a4_rttvar`` stayed 16.5 ps short.
