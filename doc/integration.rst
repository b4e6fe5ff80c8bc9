Integration notes
=================

These notes are for the chip team that places ``ldr_top``. The ports and the
register map are in the interface note. The block has one instance on the
chip.

Neighbours
----------

* The packet pipeline sits next to the west edge and drives ``sr_*`` and
  ``ack_*`` of all four ports. It must register them close to the edge: the
  block's budget assumes 430 ps outside for each event input and each ready
  output.
* The transmit scheduler is across the die, east of the block. It sees
  ``rq_valid`` and ``rq_data`` 475 ps after the block's clock, and returns
  ``rq_credit`` with the same budget.
* The register master sits north, on ``reg_clk`` at 200 MHz, with 2.0 ns each
  way.

Scheduler rules
---------------

The request stream has no ready. The scheduler keeps one slot per credit it has
returned:

* ``rq_credit`` stays low while the scheduler sees ``rq_online`` low.
* From the first edge at which it sees ``rq_online`` high, it returns each free
  slot exactly once, one per cycle, then one credit for each slot that it frees.
* It returns at most 255 credits in all.
* When the block is reset alone, ``rq_online`` falls, and the scheduler must
  treat every slot as free again and repeat the rule above once ``rq_online``
  rises.

The scheduler may hold a replay slot for up to 17 cycles after the ACK that
caused the request. The block's own latency is 11 cycles without contention.

Clocks and resets
-----------------

* ``clk`` at 1.05 GHz and ``reg_clk`` at 200 MHz, asynchronous. Both must run
  while either reset is low.
* ``rst_n`` and ``reg_rst_n`` are active low, asynchronous at the pins, and
  each is held low for at least 8 cycles of its clock. They may be applied
  alone or together.
* ``sr_ready`` and ``ack_ready`` rise at most 140 cycles after ``rst_n`` rises,
  once the path state is initialized. Until then the packet pipeline must
  expect no record or ACK to be taken.

Test
----

``scan_mode`` bypasses the reset synchronizers and ``scan_en`` selects shift.
The block has 68 chains: 16 in each slice and 4 in the top's own logic. Shift
runs at 100 MHz on both clocks. In functional use both inputs are tied low.

Physical
--------

* Pins: events west, requests and credit east, register port north, clock,
  reset and scan south.
* Signals use M1 to M7. M8 and M9 carry power and must be joined to the chip's
  mesh at the bump array described in the top's floorplan note.
* The four slices are placed R0. They must not be mirrored, since mirroring
  would move their event or register edges.

Views
-----

The hand-off views of each revision are built by ``make views``: GDS, LEF,
Liberty for the slow, typical and fast corners, the netlist, SPEF and the SDC
of each mode, for both levels. The views are not built yet (see the README).
