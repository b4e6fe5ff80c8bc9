Scrubbird-LDR interface
=======================

Scrubbird-LDR sits beside the packet pipeline of a four-port RoCE NIC. For every
path of every port it keeps the send time of each outstanding packet, matches
ACK events against them, filters the round-trip samples, and asks the transmit
scheduler to replay packets that a path has lost or to probe a path that looks
suspect. This note states what is seen at the ports and registers of both
levels, fully enough to verify from. Sizes and timing budgets are in the plan.

Conventions
-----------

* Every transfer port is synchronous to ``clk`` except the register port, which
  is synchronous to ``reg_clk``. The two clocks are asynchronous.
* A transfer happens at a rising edge of ``clk`` where valid and ready are both
  high. "Accepted at edge T" means that edge. Valid may fall, and the data
  change, in a cycle without a transfer.
* PSNs are 24 bits and compare modulo 2^24. Stamps are 16 bits and subtract
  modulo 2^16. A PSN's ring slot is ``psn[3:0]``.
* Where a field is packed, the first field listed holds the most significant bits.
* Port p of the top is slice p (instance ``u_slice<p>``) and uses bits
  ``[p*W +: W]`` of a packed top port of width ``4*W``.

Ports of ldr_slice
------------------

=============  =====  =====  ========  ====================================================
port           dir    width  clock     meaning
=============  =====  =====  ========  ====================================================
clk            in     1                main clock, 1.05 GHz
reg_clk        in     1                register clock, 200 MHz
rst_n          in     1      async     main reset, active low
reg_rst_n      in     1      async     register-domain reset, active low
sr_valid       in     1      clk       send record offered
sr_data        in     48     clk       {path[7:0], psn[23:0], stamp[15:0]}
sr_ready       out    1      clk       the slice takes a record at this edge if sr_valid
ack_valid      in     1      clk       ACK event offered
ack_data       in     80     clk       {path[7:0], base_psn[23:0], sack[15:0], ecn[15:0], stamp[15:0]}
ack_ready      out    1      clk       the slice takes an ACK at this edge if ack_valid
rq_valid       out    1      clk       one request transferred in this cycle
rq_data        out    55     clk       {type[1:0], path[7:0], psn[23:0], bitmap[15:0], srtt_log[4:0]}
rq_credit      in     1      clk       one credit returned in this cycle
reg_req        in     1      reg_clk   four-phase request
reg_write      in     1      reg_clk   1 for a write, stable while reg_req is high
reg_addr       in     13     reg_clk   register index, stable while reg_req is high
reg_wdata      in     32     reg_clk   write data, stable while reg_req is high
reg_ack        out    1      reg_clk   four-phase acknowledge
reg_rdata      out    32     reg_clk   read data, valid while reg_ack is high
scan_en        in     1                scan shift enable
scan_mode      in     1                test mode, bypasses the reset synchronizers
scan_in        in     16               scan chain inputs
scan_out       out    16               scan chain outputs
=============  =====  =====  ========  ====================================================

Ports of ldr_top
----------------

=============  =====  =======  ========  ==================================================
port           dir    width    clock     meaning
=============  =====  =======  ========  ==================================================
clk            in     1                  main clock
reg_clk        in     1                  register clock
rst_n          in     1        async     main reset of both levels
reg_rst_n      in     1        async     register-domain reset of both levels
sr_valid       in     4        clk       per port, as on the slice
sr_data        in     4 x 48   clk       per port
sr_ready       out    4        clk       per port
ack_valid      in     4        clk       per port
ack_data       in     4 x 80   clk       per port
ack_ready      out    4        clk       per port
rq_valid       out    1        clk       one request transferred in this cycle
rq_data        out    96       clk       {conn[38:0], port[1:0], srtt_log[4:0], type[1:0], path[7:0], psn[23:0], bitmap[15:0]}
rq_credit      in     1        clk       one credit returned in this cycle
rq_online      out    1        clk       the block counts credits
reg_req        in     1        reg_clk   four-phase request
reg_write      in     1        reg_clk
reg_addr       in     16       reg_clk   addr[15:13] selects slice 0 to 3, or 4 for the top
reg_wdata      in     32       reg_clk
reg_ack        out    1        reg_clk
reg_rdata      out    32       reg_clk
scan_en        in     1
scan_mode      in     1
scan_in        in     68                 bits 16p to 16p+15 are slice p's chains, 64 to 67 the top's
scan_out       out    68
=============  =====  =======  ========  ==================================================

Request types are 1 (replay) and 2 (probe). Type 0 and 3 are never sent.

Send records
------------

A send record reports that the packet ``psn`` of ``path`` left the NIC at time
``stamp``. Records of one path normally come in PSN order, but a replayed
packet comes back with its old PSN. On acceptance the slice

* writes ``stamp`` into the ring slot ``psn[3:0]`` of the path, and
* sets the path's next-send word to ``psn + 1`` and marks it valid, even when
  that moves it backwards (a replay), and
* sets the slice's current time ``now`` to ``stamp``.

``sr_ready`` is high in every cycle outside reset and initialization, so the
slice accepts one record per cycle.

Path state
----------

Each of the 256 paths has the state below. The window is the 16 PSNs from
``base``. A window offset ``k`` means the PSN ``base + k``.

============  ======  ==========================================================
field         bits    meaning
============  ======  ==========================================================
unset         1       the path is not tracked yet
base          24      window base, the lowest PSN not known to be received
recv          16      received bitmap, by offset
repl          16      replay requested, by offset
hw            5       sent high-water offset, 0 to 16: offsets below it count as sent
suspect       1       a probe was requested for the current gap
srtt          16      smoothed RTT, in stamp ticks
rttvar        14      RTT variation
min_rtt       16      smallest sample, 0xFFFF before the first sample
ecn_frac      8       ECN fraction, 255 is all
reorder       4       last reordering depth
thr           6       loss threshold in quarter packets (``thr[5:2]`` is its whole part)
============  ======  ==========================================================

After ``rst_n`` every path is unset and every next-send word is invalid. An unset
path changes only when an ACK of it finds a valid next-send word ``ns``. That ACK
opens the path and does nothing else: ``base = ns + 15``, ``recv = repl = 0``,
``hw = 0``, ``suspect = 0``, ``srtt = rttvar = 0``, ``min_rtt = 0xFFFF``,
``ecn_frac = 0``, ``reorder = 0`` and ``thr = THR_INIT`` as the register stands.
The base lies 15 above the next-send PSN because up to 15 packets above the
latest record may already be in flight, and their ring slots can hold stamps from
before the reset. An ACK of an unset path with no valid next-send word is dropped
without any effect.

ACK processing
--------------

The ACK ``{path, base_psn, sack, ecn, stamp}`` reports every PSN below
``base_psn`` as received, and ``base_psn + i`` as received where ``sack[i]`` is
set. ``ecn[i]`` is the ECN echo of ``base_psn + i``. The effect of each accepted
ACK of an open path is defined by the steps below, taken in the order in which
the ACKs were accepted. Every ACK sees the full effect of every earlier ACK of
its path, whatever the distance between them.

1. Sent offset. Let ``ns`` be the path's next-send PSN and ``d = ns - base``
   as a signed number. If ``ns`` is valid and ``0 <= d <= 16``,
   ``hw_pre = max(hw, d)``. If ``d > 16``, ``hw_pre = 16`` and
   SEND_OVERRUN_COUNT counts one. Otherwise ``hw_pre = hw``.
2. Window check. Let ``delta = base_psn - base`` as a signed number. If
   ``delta > 16`` the path is set unset and ACK_OUTSIDE_COUNT counts one. If
   ``delta < -15`` ACK_OUTSIDE_COUNT counts one and the ACK has no other effect.
   Neither case changes anything else, and neither counts a send overrun.
3. Acknowledged offsets. Offset ``k`` (0 to 15) is acknowledged if ``k < delta``,
   or if ``0 <= k - delta <= 15`` and ``sack[k - delta]`` is set.
   ``ack_hi`` is one more than the highest acknowledged offset, or 0.
   ``new = acked & ~recv``.
4. Samples. Each offset ``k`` in ``new`` with ``repl[k] = 0`` and
   ``k < hw_pre`` gives the sample ``stamp - ring[base + k]``. The filter sample
   ``S`` is the one of the highest such offset.
5. Reordering. ``R`` is the largest ``h_old - k`` over offsets ``k`` in ``new``
   with ``repl[k] = 0`` and ``k < h_old``, where ``h_old`` is the highest offset
   set in ``recv`` before this ACK. ``R = 0`` if there is none.
6. Window advance. ``rm = recv | acked``. The advance ``a`` is the number of
   consecutive ones of ``rm`` from offset 0. Then ``base' = base + a``,
   ``recv' = rm >> a``, ``repl' = repl >> a`` and
   ``hw' = max(max(hw_pre, ack_hi) - a, 0)``.
7. Filter. With at least one sample: ``min_rtt' = min(min_rtt, every sample)``.
   If ``min_rtt`` was 0xFFFF, ``srtt' = S`` and ``rttvar' = min(S >> 1, 0x3FFF)``.
   Otherwise, with the signed difference ``e = S - srtt``,
   ``srtt' = srtt + (e >>> SRTT_GAIN)`` and
   ``rttvar' = rttvar + ((min(|e|, 0x3FFF) - rttvar) >>> RTTVAR_GAIN)``, where
   ``>>>`` is an arithmetic shift that rounds towards minus infinity. Without a
   sample these three hold. If ``sack`` is not zero, with ``n = popcount(sack)``
   and ``m = popcount(sack & ecn)``, ``E = min(255, floor(256 m / n))`` and
   ``ecn_frac' = ecn_frac + ((E - ecn_frac) >>> ECN_GAIN)``. If ``R > 0``,
   ``reorder' = R``.
8. Threshold. Let ``t = thr[5:2]`` before this ACK. If ``R > t``,
   ``thr' = min(THR_MAX, max(THR_MIN, thr + THR_STEP))``. Otherwise, if ``new``
   is not zero, ``thr' = min(THR_MAX, max(THR_MIN, thr - THR_DECAY))`` with the
   difference taken as 0 when negative. Otherwise ``thr`` holds.
9. Loss and probe decision, on the advanced window. ``h`` is one more than the
   highest offset set in ``recv'``, or 0. The depth of a hole at offset ``k``
   (``recv'[k] = 0``, ``k < h``) is ``h - 1 - k``, the distance to the highest
   received packet. The hole is lost when its depth is greater than ``t``. The
   replay mask ``rmask`` is the lost offsets whose ``repl'`` bit is clear.

   * If ``rmask`` is not zero, the slice sends a replay request with
     ``psn = base'`` and ``bitmap = rmask``, and sets those ``repl'`` bits.
   * Otherwise, if ``h > 0``, ``suspect`` is clear and the depth of the hole at
     offset 0 is within ``PROBE_MARGIN`` of the threshold
     (``h - 1 + PROBE_MARGIN >= t``), the slice sends a probe request with
     ``psn = base'`` and ``bitmap`` the offsets below ``h`` that are not in
     ``recv'``, and sets ``suspect``.
   * ``suspect`` is cleared whenever ``h = 0``.

   ``srtt_log`` of a request is the index of the highest set bit of ``srtt'``,
   or 0 when ``srtt'`` is 0.
10. Request room. When the slice has no room for a request (below), it sends
    none, leaves ``repl'`` and ``suspect`` as they were before step 9 and counts
    one in REQUEST_DROP_COUNT. A later ACK of the path, or a scrub event, forms
    the request again.

In words: a hole is lost once more than ``t`` packets beyond it have arrived.
The sample rules leave out replayed PSNs, and PSNs that the next-send word does
not yet show as sent, so that no stale stamp is ever read.

Scrub events
------------

In every cycle in which ``ack_ready`` is high and no ACK is accepted, the slice
starts a scrub event for the path given by an 8-bit scrub counter, which then
counts up. The counter is 0 after ``rst_n``. A scrub event is ordered as if it
were accepted at the edge of that cycle, and ``now`` is the stamp of the last
record accepted before that edge. A scrub event of an unset path has no effect. For an
open path it runs steps 1, 9 and 10 only, and stores ``hw = hw_pre``. It
acknowledges nothing, changes no filter value or threshold, and counts no
send overrun. A request that finds no room counts in REQUEST_DROP_COUNT as
for an ACK. There is one addition: a replayed offset whose
ring stamp is older than REPLAY_TIMEOUT, that is ``now - ring[base + k] >
REPLAY_TIMEOUT`` modulo 2^16, counts as not replayed in the replay mask. So a
replay that was itself lost is requested again, and a request dropped for room
is formed again even when no later ACK comes. Scrub events are ordered with the
ACKs of the same path exactly as ACKs are among themselves.

Records against ACKs
--------------------

An ACK sees every record accepted at least one edge before it: the ring stamp
and the next-send word that it reads include that record. A record accepted at
the same edge as the ACK is not seen, so the ACK reads the earlier value. The
ACK's outcome is then fixed by these two rules, and a bench can rely on them.

Request output of the slice
---------------------------

The slice holds a credit counter toward the top's merge buffer, which starts at
8 after ``rst_n`` and never exceeds 8. ``rq_valid`` is high for one cycle per
request and only while the counter is not zero. Each cycle with ``rq_credit``
high returns one credit. Requests leave in the order in which their ACKs or
scrub events were accepted. The slice has room for a request when its request
FIFO (8 entries) can take every request still in flight behind it: the
entries held, plus the requests in A4 and A5, plus the new one, must not
exceed 8. A request leaves the FIFO at the edge that raises its ``rq_valid``.

Without contention a request leaves the slice 7 cycles after its ACK: an ACK
accepted at edge T gives ``rq_valid`` high in the cycle after edge T+6. With
fewer than 16 lanes the ACK spends its extra lane cycles in A2, and the slice
latency is ``6 + ceil(16 / LANES)`` cycles. A request formed by a scrub event
still takes 7 cycles, since no ACK is in the lanes then.

Reduced lane count
------------------

With ``LANES`` below 16 an ACK needs ``ceil(16 / LANES)`` cycles in the lanes,
since any of the 16 slots may be acknowledged and which ones are new is known
only in the loop. ``ack_ready`` is then low for ``ceil(16 / LANES) - 1`` cycles
after each accepted ACK. At 16 lanes it stays high.

Top level
---------

Each slice's request enters the top's merge buffer for its port (8 entries).
Each cycle the merge picks one non-empty buffer in round-robin order, starting
after the port picked last (after ``rst_n`` the pick starts at port 0), adds the port number and the bank
``BANK_SELECT[port]`` as it stands at that edge, and pushes the request into the
replay queue (512 entries in two single-port banks). A freed buffer entry
returns a credit to its slice one cycle later. Requests leave the queue in the
order in which the merge took them. As a request leaves the queue the
connection table is read at ``{bank, port, path}`` and the 96-bit request goes
to the output register, in the cycle order above and only while the top holds
a credit.

``rq_online`` is low in reset. It rises when the top leaves reset, and the top
then holds zero credits. The scheduler keeps ``rq_credit`` low while it sees
``rq_online`` low. From the first edge at which it sees ``rq_online`` high, it
returns each of its free slots exactly once, and after that one credit for each
slot that it frees. The top counts a pulse of ``rq_credit`` at an edge only if
``rq_online`` was already high at the edge before, that is, once the scheduler
has sampled it high. A pulse taken at the first edge that shows ``rq_online``
high is not counted. The top holds at most 255 credits.

Without contention, an ACK accepted at edge T gives ``rq_valid`` high at the
top output in the cycle after edge T+10 (latency 11 cycles, against the 17
allowed).

Registers
---------

The register port is a four-phase handshake. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack``,
then lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next
request. Read data is valid while ``reg_ack`` is high. An address that names no
register reads 0 and ignores writes; the transfer is still acknowledged.

At the top, ``reg_addr[15:13]`` selects slice 0 to 3 (the slice sees
``reg_addr[12:0]``) or the top's registers (4). Values 5 to 7 read 0.

Slice registers, at ``reg_addr[12:0]``. Bits above a field's width read 0.
Threshold values are in quarter packets. THR_MIN must not exceed THR_MAX: with
the floor above the ceiling the slice may clamp a changed threshold to THR_MIN,
where step 8 gives THR_MAX.

=======  ==================  =====  ======  ===============================================
index    name                bits   reset   meaning
=======  ==================  =====  ======  ===============================================
0x000    SRTT_GAIN           3      3       shift of the srtt update
0x001    RTTVAR_GAIN         3      2       shift of the rttvar update
0x002    ECN_GAIN            3      4       shift of the ecn_frac update
0x003    THR_MIN             6      0x08    threshold floor (2.0)
0x004    THR_MAX             6      0x30    threshold ceiling (12.0)
0x005    THR_INIT            6      0x0C    threshold of a path when it opens (3.0)
0x006    THR_STEP            6      0x08    rising step (2.0)
0x007    THR_DECAY           6      0x01    decay per ACK with new packets (0.25)
0x008    PROBE_MARGIN        4      1       probe when the gap is this close to the threshold
0x009    REPLAY_TIMEOUT      16     0x1000  age in stamp ticks after which a replay may be requested again
0x00A    ECN_LIMIT           8      0       reserved for the ECN-aware revision, reads 0
0x010    SEND_OVERRUN_COUNT  16     0       saturating count, a write clears it
0x011    ACK_OUTSIDE_COUNT   16     0       saturating count, a write clears it
0x012    REQUEST_DROP_COUNT  16     0       saturating count, a write clears it
=======  ==================  =====  ======  ===============================================

Top registers, at ``reg_addr[7:0]`` with ``reg_addr[15:13] = 4`` and
``reg_addr[12:8] = 0``.

=======  ==================  =====  ======  ===============================================================================
index    name                bits   reset   meaning
=======  ==================  =====  ======  ===============================================================================
0x00     BANK_SELECT         4      0       connection-table bank of each port
0x01     BANK0_QUEUED        10     0       requests taken with bank 0 and not yet looked up; read-only, writes are ignored
0x02     BANK1_QUEUED        10     0       the same for bank 1; read-only, writes are ignored
0x03     TABLE_ADDR          11     0       a write also reads the table entry into TABLE_DATA
0x04     TABLE_DATA_LO       32     0       conn[31:0]; a write stores {TABLE_DATA_HI, data} at TABLE_ADDR
0x05     TABLE_DATA_HI       7      0       conn[38:32]
0x06     CREDITS             8      0       credits now held toward the scheduler; read-only, writes are ignored
=======  ==================  =====  ======  ===============================================================================

CREDITS counts a returned credit one edge after the edge that takes it, and a
request at the edge that ends its ``rq_valid`` cycle.

A register write lands at one edge of ``clk``, which the master cannot choose.
The write lands at an edge between the rise of ``reg_req`` and the rise of
``reg_ack``. An ACK uses the register values as they stand when it reaches the
loop, so ACKs accepted within ten cycles before or after the edge at which the
write lands may see either value, earlier ones the old and later ones the new,
and no ACK sees the old value once an earlier ACK has seen the new one. A count
and a write to the same counter at one edge: the write wins and the count is
lost.

The acknowledge rises only after the ``clk`` domain has carried out the
transfer, and falls only after it has seen ``reg_req`` fall, so the handshake
holds at any ratio of the two clocks. Either clock may stop or slow between and
during transfers, and a transfer completes once both run again.

Where requests meet
-------------------

============================================  ==========================================================
case                                          outcome
============================================  ==========================================================
record and ACK of one path at one edge        the ACK reads the stamp and next-send word from before the record
record one or more edges before the ACK       the ACK sees the record
ACKs of one path at distances 1 to 5          each ACK sees the full effect of every earlier one
ACK and scrub event of one path               the same, in the order they entered the pipeline
two records of one path at one slot           the later stamp stays
register write and an ACK in the loop         either value, for ACKs within ten cycles of the edge at which the write lands
counter event and counter write               the write wins
table write and a lookup at one edge          the write goes first, and the lookup returns the new entry
table read (TABLE_ADDR) and a lookup          the register access takes the port for one cycle, the lookup waits
push and pop on one queue bank                both complete, order kept; the skid buffer and prefetch hide the conflict
BANK_SELECT write with requests queued        queued requests keep the bank captured at the merge
two slices ready at the merge                 round-robin from the port after the one picked last
============================================  ==========================================================

Rules for the neighbours
------------------------

The outcomes above hold when the neighbours keep these rules.

* The transport has at most 16 packets of a path outstanding, counted from the
  lowest PSN that the slice has not yet seen acknowledged. A record more than
  16 above the window base counts in SEND_OVERRUN_COUNT, and the samples of
  that ACK are then free.
* REPLAY_TIMEOUT is set above the longest time from a packet's send to the
  record of its replay (loss detection, request latency, the replay queue and
  the scheduler). A scrub ages a replay from the ring stamp, which is the
  original send until the replay's record arrives, so a shorter timeout repeats
  a replay that is still queued.
* The scheduler drops a replay of a PSN that the transport knows is
  acknowledged. Its record would overwrite the ring slot of the PSN 16 above.
* The scheduler drops a replay request for a PSN whose replay it already holds.
  A replay that timed out is requested again by every scrub of its path until
  the new replay's record arrives, so copies can reach the scheduler while the
  first waits in the queue.

Known limits
------------

* The transport's own timer retransmissions come back as ordinary records and
  are sampled like new sends.
* A path opened by a replay record has its base 16 above that PSN, so the
  receiver's next ACKs can fall below the window and count in
  ACK_OUTSIDE_COUNT although they are legal.
* A probe may follow the replay of the same gap, since the replayed hole keeps
  its depth until it fills.
* Tail losses with too few packets beyond them, and losses below a reopened
  window, are left to the transport's timer. ``now`` moves only with records,
  so on a slice that sees no records a lost replay is not requested again.

Resets
------

Both resets are asserted and released asynchronously at the pins and are
synchronized in each level: the main reset on ``clk`` at both edges, the
register reset on ``reg_clk``. Both clocks must run while a reset is low.

``rst_n`` alone clears every path to unset (an initialization sweep of 128
cycles after release), the request pipelines, the credit counters, the merge
buffers, the replay queue and every register of the ``clk`` domain, which return
to their reset values. The connection table keeps its contents. Two edges
after ``rst_n`` falls, ``sr_ready``, ``ack_ready`` and ``rq_online`` are low, and
the logic behind them enters reset one edge later, so a transfer accepted in
the last ready cycle is taken by logic that is still running. The ready outputs
rise when the sweep ends, at most 140 cycles after ``rst_n`` rises; ``rq_online``
rises at most 4 cycles after ``rst_n`` rises. ``rq_valid`` falls with
``rq_online`` at the top, and by the fourth edge after ``rst_n`` falls at the
slice.

A register transfer is in flight from the rise of ``reg_req`` until ``reg_ack``
rises. One in flight as ``rst_n`` falls is carried out once, before the reset
takes hold or after the reset, and one already acknowledged is not repeated, so
the reset returns the register that it wrote to its reset value. The
acknowledge stays high until ``reg_req`` falls, across the reset.

``reg_rst_n`` alone clears the register handshakes of both levels. A transfer
in flight is abandoned: its write may or may not land, and the master starts
again after the reset. The ``clk`` domain, its registers and its traffic are
not disturbed.

Minimum length: ``rst_n`` low for 8 cycles of ``clk``, ``reg_rst_n`` low for 8
cycles of ``reg_clk`` (40 ns) and for at least four cycles of ``clk``. That
covers the two-edge synchronizers, the one-edge hand-over to the logic, and the
return of a handshake that ``reg_rst_n`` interrupted. The ``clk`` domain may
still carry out the abandoned transfer, and it lowers that transfer's
acknowledge up to three edges of ``clk`` after the request falls. The register
domain must not leave reset before that, or it would take the acknowledge for
the next request. The two resets may overlap in any way.

A read in flight when ``rst_n`` falls returns the value before the reset if
the ``clk`` domain carried it out before the reset took hold, or the reset
value if it is carried out after the reset. It never returns a cleared word.

At power-up the register handshake holds an unknown request until
``reg_rst_n`` has taken hold, and the ``clk`` domain would carry it out once it
leaves reset. So at power-up ``rst_n`` must stay low until ``reg_rst_n`` has
been low for its minimum length. Later resets may overlap in any way.

Scan
----

``scan_en`` selects the shift path of every scanned flop and opens every clock
gate. ``scan_mode`` hands the reset pins straight to the logic. Chains never
cross a slice boundary or mix clocks. In functional use both are 0.

ECO revision
------------

The ECO revision makes the threshold aware of ECN marks. Ports, timing and
every rule above stay as they are, except for the two steps and the register
below. In the base revision ECN_LIMIT reads 0 and ignores writes.

=======  ==================  =====  ======  ===============================================
index    name                bits   reset   meaning
=======  ==================  =====  ======  ===============================================
0x00A    ECN_LIMIT           8      0xFF    the rising step is halved on paths whose ECN fraction exceeds this
=======  ==================  =====  ======  ===============================================

ECN_LIMIT resets to 0xFF. ``ecn_frac`` never exceeds 255, so after a reset no
path halves its step and the threshold rises as in the base revision until
software sets a limit. A write stores ``reg_wdata[7:0]``, and a read returns
the value in bits 7:0.

Step 5 of the ACK processing leaves out the offsets whose packets the ACK
reports with ECN echo. With ``j = (k - delta) mod 16``, the bitmap bit that
falls on the ring slot of offset ``k``, offset ``k`` takes no part in ``R``
when both ``sack[j]`` and ``ecn[j]`` are set. The threshold of step 8 uses
this ``R``. For an ACK that keeps the rules for the neighbours these are
exactly the offsets that it reports with ECN echo. An offset acknowledged by
``k < delta`` has its bit ``j`` name a PSN 16 higher, which the transport has
not sent yet, so that bit is clear and the offset still counts. ``h_old``,
the samples, the window advance and the ECN fraction of step 7 are unchanged,
so a marked packet still counts in ``ecn_frac``, and as a new packet it still
lets the threshold decay.

Step 8 uses the rising step ``S = THR_STEP``, or ``S = THR_STEP >> 1`` when
``ecn_frac > ECN_LIMIT``. The compare is strict, so a fraction equal to the
limit keeps the full step. It uses ``ecn_frac`` before this ACK, the value
that step 7 starts from, not ``ecn_frac'``. The halved step rounds down (a
step of 1 becomes 0, a step of 7 becomes 3). The rising case is then
``thr' = min(THR_MAX, max(THR_MIN, thr + S))``. With ECN_LIMIT at 255 no path
halves its step, and at 0 every path with a nonzero fraction does. The decay
is unchanged.

A write to ECN_LIMIT lands at one edge of ``clk``, like the other settings.
Each ACK uses one value of the limit, the old or the new one, for both the
compare and the step. ACKs accepted within ten cycles before or after the edge
at which the write lands may see either value, earlier ones the old and later
ones the new, and no ACK sees the old value once an earlier ACK has seen the
new one. The write lands at an edge between the rise of ``reg_req`` and the
rise of ``reg_ack``. It has no other effect on ACKs already in the pipeline.
