Integration notes
=================

``ldr_top`` is one hard macro of 359.1 x 258.39 um with four ``ldr_slice``
blocks inside it. It has two clocks, two asynchronous resets, one supply pair
and 68 scan chains. These notes are for the chip team that places it. The
ports and the register map are in the interface note.

Timing, drop and power figures come from release 1.4 (run 24), which signed off
both levels of both revisions. The clock insertion table and the flat-timing
offsets below are those of release 1.0 (run 13), and were not taken again. Figures marked *estimate* rest on the slice's abstract and
timing views, or on the register files and SRAMs, which have typical models
only.

Neighbours
----------

* The packet pipeline sits next to the west edge and drives ``sr_*`` and
  ``ack_*`` of all four ports. It must register them close to the edge.
* The transmit scheduler is across the die, east of the block. It sees
  ``rq_valid``, ``rq_data`` and ``rq_online`` and returns ``rq_credit``.
* The register master sits north, on ``reg_clk``.

Clocks
------

Both clocks enter at the middle of the south edge and are asynchronous to each
other. Every crossing inside the block goes through the register handshake,
which holds at any ratio of the two clocks: either clock may stop or slow
between and during transfers, and a transfer completes once both run again.
A ``reg_rst_n`` pulse must last four cycles of ``clk`` as well as its 8 cycles of
``reg_clk`` (see Resets).

=========  ===========  =========  =============================================
clock      frequency    period     use
=========  ===========  =========  =============================================
clk        1.05 GHz     952 ps     events, requests and all path state
reg_clk    200 MHz      5,000 ps   register port
=========  ===========  =========  =============================================

The insertion delay is the mean clock arrival at the registers, from the pin of
``ldr_top``. The top's tree is balanced to the slices' own trees, so one figure
serves the whole block.

=========  ======  ===========  ==========  =====================================
clock      corner  ``ldr_top``  ldr_slice   note
                                alone
=========  ======  ===========  ==========  =====================================
clk        SS      453 ps       278 ps      skew 23 ps at the top, 17 ps in the slice
clk        TT      321 ps       196 ps
clk        FF      246 ps       150 ps
reg_clk    SS      292 ps       122 ps
reg_clk    TT      213 ps       88 ps
reg_clk    FF      167 ps       70 ps
=========  ======  ===========  ==========  =====================================

Flat timing across both levels (run 13) puts the slices' registers 6 to 12 ps
before the top's at SS and 1 to 13 ps after them at FF. The register files sit
on the same tree as the flops. Their arrivals at SS and FF are *estimates*,
since their timing is typical at every corner.

Port budgets
------------

Each budget is the part of the period that the chip owns outside the block,
counted from the mean clock arrival at the block's registers. The chip's
registers at the far end must therefore be clocked with the insertion delays
above. Every minimum delay is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R``
and outputs see 10 fF. The uncertainty is 30 ps for setup and 8 ps for hold.

=======================================================  ====  =======  ========  ========
ports                                                    dir   clock    outside   inside
=======================================================  ====  =======  ========  ========
``sr_valid``, ``sr_data``, ``ack_valid``, ``ack_data``   in    clk      430 ps    522 ps
``sr_ready``, ``ack_ready``                              out   clk      430 ps    522 ps
``rq_credit``                                            in    clk      475 ps    477 ps
``rq_valid``, ``rq_data``, ``rq_online``                 out   clk      475 ps    477 ps
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  in    reg_clk  2,000 ps  3,000 ps
``reg_ack``, ``reg_rdata``                               out   reg_clk  2,000 ps  3,000 ps
``scan_en``, ``scan_mode``, ``scan_in`` of clk chains    in    clk      430 ps    522 ps
``scan_out`` of clk chains                               out   clk      430 ps    522 ps
``scan_in``, ``scan_out`` of chains 15, 31, 47, 63, 67   both  reg_clk  2,000 ps  3,000 ps
=======================================================  ====  =======  ========  ========

Setup has +72.7 ps at SS in the top's run (an *estimate*, on the slice's
views) and +18.4 ps in flat timing, which is the reference. Hold has
+2.6 ps in the top's run and +8.7 ps at FF in flat timing (release
1.4).

The SDC of each mode is handed off as written. Both source the sign-off
command's ``sdc.tcl`` for ``at_mean_arrival``, which the chip's timer needs as
well, or the chip team must replace those two lines with its own clock
reference.

Resets
------

* ``rst_n`` resets ``clk`` logic and ``reg_rst_n`` the register domain, both
  levels. Both are active low and asynchronous at the pins, and each enters a
  synchronizer in every level.
* ``rst_n`` is held low for at least 8 cycles of ``clk``, and ``reg_rst_n`` for
  at least 8 cycles of ``reg_clk`` and four cycles of ``clk``, alone or
  together. Both clocks must run while either reset is low.
* A pin's wire to the first synchronizer stage is bounded to one period of its
  clock (952 ps and 5,000 ps). Hold does not apply there.
* ``sr_ready`` and ``ack_ready`` rise at most 140 cycles after ``rst_n`` rises,
  once the path state is initialized. Until then no record or ACK is taken.
* When the block is reset alone, ``rq_online`` falls. The scheduler must then
  treat every slot as free again (see below).

Scheduler rules
---------------

The request stream has no ready. The scheduler keeps one slot per credit it has
returned:

* ``rq_credit`` stays low while the scheduler sees ``rq_online`` low.
* From the first edge at which it sees ``rq_online`` high, it returns each free
  slot once, one per cycle, then one credit for each slot that it frees.
* It returns at most 255 credits in all.

The scheduler may hold a replay slot for up to 17 cycles after the ACK that
caused the request. The block's own latency is 11 cycles without contention.

Scan
----

``scan_mode`` bypasses the reset synchronizers and ``scan_en`` selects shift.
Shift runs at 100 MHz on both clocks, with the shift SDC. In functional use
both inputs are tied low. No chain mixes clocks, and every flop inverts its
data, so a chain's output is its input inverted once per flop.

===================  ==============  ========  ===================
chains               level           clock     flops each
===================  ==============  ========  ===================
16p to 16p+14        slice p         clk       197 to 225
16p+15               slice p         reg_clk   65
64 to 66             top             clk       836 or 837
67                   top             reg_clk   169
===================  ==============  ========  ===================

The longest chain takes 837 shift cycles, 8.4 us at 100 MHz. Both revisions
have these lengths.

Pins
----

Signal pins use M4 to M7 at the edges. The order of each edge is generated with
the hand-off views (``pins/ldr_top_<edge>.txt``, see below). Each line gives the
pin's place from the south or west end, its direction, layer and centre in um.
``scripts/pin_order.py`` writes these files from the final DEF and fails if the
abstract does not hold the same pins at the same places.

=======  ====  =======  ======================================================
edge     pins  layers   pins
=======  ====  =======  ======================================================
west     528   M4, M6   ``sr_*`` and ``ack_*`` of all four ports
east     99    M4       ``rq_*``
north    83    M5       register port
south    142   M5, M7   clocks, resets, scan controls and all 68 chains
=======  ====  =======  ======================================================

Each bus runs in bit order from the south or west end. On the west edge the
ports lie at the heights of their slices' event pins, ports 0 and 2 on M4 and
ports 1 and 3 on M6 above them, so the two ports of a slice row overlap in
height. On the south edge the scan pins lie under the slices' own scan pins,
so the chains of the two slices of a column interleave in the same way.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its grid has rails on M1
and M2, straps on M5 to M7, and M8 and M9 straps of 1.6 um every 7.0 um with
VDD and VSS 3.5 um apart. M8 and M9 carry supply only, so the chip must not run
signals over the block on them. The slices take M1 to M5, with their supply
pins on M5, which the top joins from M6.

The chip joins the block at M9, through the bump array of the top's floorplan
note: 70 bumps per rail, 35 um apart, the rails staggered by 17.5 um, each
with a 16 um pad inside the die. The bump centres are handed off as
``ldr_top_bumps_VDD.vsrc`` and ``ldr_top_bumps_VSS.vsrc`` (x and y of the
centre, pad size in um, and the voltage, one bump a line). The block's
analysis feeds every bump ideally at the M9 straps under its pad, so the drop
above the bumps belongs to the chip.

Static drop is shared as follows, in percent of 0.7 V:

===========  ====================================  ======  ==============  ============
level        from, to                              limit   VDD, VSS        run
===========  ====================================  ======  ==============  ============
chip         package to the bumps                  chip's  not analysed
ldr_top      bumps to its cells and slice pins     2.5     1.36, 1.57      24, estimate
ldr_slice    M5 pins to its cells and macros       0.5     0.40, 0.42      24, estimate
===========  ====================================  ======  ==============  ============

The top's figure is taken from the bumps to every cell, the slices' cells
included, so it already holds the slices' share. Both rails stay under 2.0%
against the 3% that the chip allows a rail. Both drop figures are
*estimates*, because 114.2 mW of each slice's 128.6 mW (release 1.0;
128.9 mW in release 1.4) is drawn by the register files, whose power comes
from a typical model. The block draws 541.9 mW in the bench's workload (an
*estimate* for the same reason).

Hand-off views
--------------

``make handoff REVISION=base`` builds the views of both levels under
``build/handoff/base/<level>/``, and ``MANIFEST.txt`` beside them lists every
file with its checksum and the commit. Each level has:

=================================================  ===============================================
file                                               content
=================================================  ===============================================
``<level>.gds``                                    final layout, cells and macros merged
``<level>.lef``                                    abstract with pins and blockages
``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``       timing model per corner
``<level>.v``                                      final netlist
``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``    parasitics per corner name
``<level>_func.sdc``, ``<level>_shift.sdc``        constraints of each mode
``pins/<level>_<edge>.txt``                        pin order of each edge
``eco/``                                           the revision's ECO files, or ``NONE.txt``
``<level>_spares.txt``                             spare groups of the base layers (both levels)
``ldr_slice_late_spares.txt``                      the slice's late spares, each with its place
=================================================  ===============================================

The top adds its bump lists. Each timing model is written in a session of its
own from the routed layout and its SPEF. Note the following about the views:

* The kit has one set of extraction rules, so the three SPEF files of a level
  are the same extraction under each corner's name.
* The register files and SRAMs have typical timing at every corner, so every
  timing model that contains them is an *estimate* at SS and FF.
* The timing models leave out exceptions given with ``-through`` or ``-to``.
  A model can be tighter than the block on paths that those exceptions relax.
* The kit ships no layout for the register files and SRAMs, which stay empty
  cells in the GDS.
* The base revision has no ECO files.
* Both revisions carry the spare-cell reports of the base layers, which they
  share, for a later metal-only fix. A spare's inputs are tied low and its
  outputs are open; a fix reconnects them in metal and via layers only.

ECO revision
------------

The ECN-aware revision is a metal-only ECO on the base layout, built with
``make eco-slice-revision eco-top-revision`` and handed off with ``make handoff
REVISION=eco``. It makes ``ECN_LIMIT`` (register 0x00A of each slice, 8 bits,
reset 0xFF, which reads 0 in the base revision) take effect, leaves ECN-echoed
slots out of the reordering sample, and halves the threshold's rising step on
paths whose ECN fraction exceeds the limit. The interface note states the
rules. The ECO rewires spare cells that the base revision carries and adds,
resizes and moves no cell, fill included, so both revisions share their
base-layer masks and differ only in metal and via layers. The top's layout,
pins, outline, macros, grid and clock tree are those of the base revision, and
so are the slice's. The slice's new registers are spare flops that the base
revision already carries on its clock-tree leaves and in its 16 chains, so the
chains keep their lengths between the revisions (section Scan).

The ECO revision's ``eco/`` folder holds the RTL and bench patches, the
bench's run list, the constraints that the ECO's synthesis reads, the hand
patch on the spare cells with the probe of the base sources that finds its
taps, the edit list with the spare flops' register names and the map report,
and every script of the ECO's stages (taps, mapping, reconnection, repair
rounds on spares and clean-up).

Both revisions are signed off at both levels in release 1.4 (run 24). The ECO
slice adds, resizes and moves no cell and keeps the base layers, with setup
+20.1 ps at SS and hold +10.6 ps at FF, and the ECO top times with
+73.8 ps of setup and +2.2 ps of hold at FF; flat timing gives
+18.0 ps and +8.7 ps.

Speed grade 1.10 GHz
--------------------

The base revision has a faster grade with ``clk`` at 909 ps, built with
``make fast-eco-slice fast-views-slice fast-eco-top`` and handed off with
``make handoff REVISION=fast``. Its outline, pins, pin order, macros, grid,
bumps, scan chains and I/O delays are those of the 1.05 GHz grade, and so are
its ports and registers. The hand-off's SDC gives the 909 ps clock, and its
views are timed at that period. The figures below are release 1.5's (run 26),
from the RTL before the repairs of the register handshake and the window check:

==========================  ==============  ==============
figure                      ``ldr_slice``   ``ldr_top``
==========================  ==============  ==============
setup, SS                   +14.9 ps        +4.3 ps
hold, FF                    +10.7 ps        +7.8 ps
power, workload at TT       133.0 mW        558.7 mW
static drop                 0.43%           1.62%
==========================  ==============  ==============

Inside each slice, the 14 ``a4_rttvar`` registers are clocked about 50 ps
after their leaves, so the slice's clock tree path in its views is about
28 ps longer than its registers' mean insertion. A tree that balances the
block by that path clocks it early; the top's own tree balances it at the mean.

The grade is not signed off. Built from the repaired RTL (releases 1.6 and 1.7),
the slice meets 909 ps with +12.8 ps of setup and passes its bench, the random
run with seed 11 included, but the top misses 909 ps by 20.4 ps on global
routes (``ack_data`` into ``u_slice3``) and stops in its route stage, so the
grade has no routed top and no top hand-off. The ECN-aware revision at this
grade is not built yet, and would need a base that also carries the late ECO
spares of the 1.05 GHz base.
