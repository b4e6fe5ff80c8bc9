Protocol models
===============

The replay rules and the A1 to A5 ACK pipeline were model-checked with Murphi
(the rumur checker) before the loop's RTL, and a Python reference model gives
the expected outcome of every directed case for the testbench. The rules
modelled are those of the interface specification (Scrubbird-LDR interface,
sections Path state, ACK processing, Scrub events, Records against ACKs and
Request output of the slice). ``make model`` runs both Murphi models. It is not
part of CI.

===========================  =============================================  =========  =========
file                         contents                                       states     run time
===========================  =============================================  =========  =========
``model/replay_rules.m``     replay rules of one path with its environment  1,871,684  1.5 min
``model/ack_pipeline.m``     A1 to A5 pipeline, state memory and bypasses   139,968    under 1 s
``model/ldr_ref.py``         reference model of the slice and the top
``tests/test_ref_model.py``  directed cases on the reference model
===========================  =============================================  =========  =========

Run times are for four threads, with the verifier compiled by ``cc -O2 -mcx16``.

Replay rules model
------------------

The model holds one path of one slice, its transport, the network, the
scheduler and the credit handshake with ``rq_online``. It is the smallest size
at which requests collide: a replay can meet a scrub, a full request FIFO, a
reset and a stale request.

==========================  ===================  =====================
item                        slice                model
==========================  ===================  =====================
window and ring slots       16                   4
path opens at               next-send + 15       next-send + 3
request FIFO                8                    2
credits toward scheduler    up to 255            2 (2 scheduler slots)
THR_MIN, THR_MAX, THR_INIT  2.0, 12.0, 3.0       1.0, 2.0, 1.0
THR_STEP, THR_DECAY         2.0, 0.25            1.0, 0.5
PROBE_MARGIN                1                    1
rst_n                       any number           one per run
==========================  ===================  =====================

The slice side follows steps 1 to 10 and the scrub event as written, with the
filter reduced to the reordering depth that drives the threshold. The
environment is made of these events, in any order:

* the transport sends a new packet while fewer than 4 are outstanding against
  the highest ``base_psn`` that the slice has taken, and the send record
  reaches the slice unless it is in reset,
* the network delivers or loses any packet in flight, in any order,
* after a delivery the receiver's ACK reports everything received (cumulative
  base plus SACK),
* the slice scrubs the path,
* a request leaves the FIFO while the top holds a credit, and the scheduler
  replays the named packets one by one, each with a send record of its old PSN,
  then frees its slot,
* the scheduler sees ``rq_online`` fall and rise, and returns its free slots
  once when it rises,
* ``rst_n`` falls and later rises, and records, ACKs and credits are lost while
  the slice is in reset,
* the transport's own timer retransmits a lost packet that the slice cannot
  ask for: one below the window, or a tail loss with too few packets beyond it
  while the transport can send no more.

Time is abstract. Each ring slot remembers which transmission wrote it, and a
replay stamp may pass REPLAY_TIMEOUT at any moment, because records of other
paths move ``now``. PSNs are kept relative to the receiver's cumulative point
and the ring is rotated with them, so that equal histories give one state.
Fields that no later event can read are undefined: the window of an unset
path, empty FIFO entries and scheduler slots, replay bits that the scheduler
will skip, and ring stamps that no sample may read.

Checks
~~~~~~

==========  ====================================================================
kind        check
==========  ====================================================================
ownership   A replay request names only PSNs that were sent and whose replay is
            not still waiting in the FIFO or the scheduler. A stale replay (the
            original arrived in the meantime) is allowed.
data        Every RTT sample reads a ring stamp that its own PSN wrote after the
            path opened, and never the stamp of a replay.
data        No ACK finds next-send more than 4 above the base (SEND_OVERRUN).
credits     The top never holds more credits than the scheduler has free
            slots, and no request reaches a full scheduler.
order       Requests leave in event order. This holds by construction here and
            is checked in the pipeline model.
liveness    From every state, every lost packet can still be recovered, the
            window can catch up with the transport, and every credit can come
            back. After the one reset these hold without another reset.
deadlock    No state whose every successor is itself.
==========  ====================================================================

Liveness in rumur means that a good state stays reachable from every state.
An ACK comes only after a delivery, so the scrub is the only way to form a
dropped request again when nothing more arrives. With the scrub taken out of
the model, the first two liveness properties fail.

Results
~~~~~~~

The committed model passes: 1,871,684 states and 13,536,787 rules in 87 s,
no error. It follows the specification's rule for the age of a replay, the
ring stamp, with the rule for the neighbours that REPLAY_TIMEOUT lies above the
time from a send to its replay's record. Every stamp that a replayed offset can
read ages at any moment after it is written. A replay that was formed again
after a timeout, and is still queued, is not repeated in the model: the slice
does repeat it, and the scheduler drops the repeat, so the model leaves out
only the FIFO room and the credit that such a repeat holds. With the repeats
formed, the model took 51 million states and 47 minutes, and passed. Each relaxation below is a constant
in the model, and each gave a counterexample within a second.

=========================  =====================================================  =========================================
setting                    failing case                                           check that fails
=========================  =====================================================  =========================================
``SLOW_SCHEDULER`` true    A replay waits longer than REPLAY_TIMEOUT: packet 0    replay requested again before it was sent
                           is lost, the ACK forms its replay, and a scrub finds
                           the original stamp timed out and forms it again
                           (16 steps).
``SENDER_AHEAD`` true      The transport opens its window on ACKs that the        send overrun, then a sample from the
                           slice has not taken, and sends PSN base + 4 into the   stamp of another PSN
                           slot of the base (16 steps).
``STALE_REPLAY`` true      A replay request becomes stale, the window moves,      sample from the stamp of an older PSN
                           PSN 0 + 4 is sent, and the scheduler then replays 0
                           into its slot (25 steps).
``SPURIOUS_RTO`` true      The transport retransmits a packet that is not lost,   sample from a replayed PSN
                           and the ACK of the original samples the
                           retransmission's stamp (11 steps).
=========================  =====================================================  =========================================

We also checked that the checks can fail. Opening the path at next-send
instead of next-send + 3 gives a sample from a stamp written before the path
opened. A top that starts with full credits after reset, instead of waiting
for the scheduler's return, breaks the credit invariant. A scheduler that does
not return its free slots when ``rq_online`` rises deadlocks.

The cover points show that the FIFO fills (replays and probes dropped for
room), that a probe can name an offset already replayed, and that a legal ACK
can fall below the window. An ACK above the window (``delta > 16``) never
happens with legal traffic.

The model takes only fresh ACKs by default. An ACK that reports less than has
arrived adds nothing that a fresh ACK taken after fewer deliveries does not,
as long as the transport opens its window only on ACKs that the slice has
taken. The constant ``STALE_ACKS`` adds such ACKs (every base up to 4 below the
receiver's and every subset of its SACK). With it the safety checks pass on
3,781,225 states in 865 s. Its liveness proof did not finish within 25
minutes, so liveness with stale ACKs is unchecked.

Pipeline model
--------------

The pipeline model runs the A1 to A5 stages of the slice cycle by cycle, for
two paths, with the state of each path reduced to a counter that every event
(ACK or scrub) increments. The state memory has one read port, captured at
the edge that ends A1, and one write port at the edge that ends A5. When both
hit one address at one edge the read returns the old word. In every cycle the
input is an event of path 0, an event of path 1, or none, so every interleaving
of same-path events at distances 1 to 5 is reached. Fields of idle stages are
undefined.

==========  ======  ==========================================================
bypass      stage   value it takes
==========  ======  ==========================================================
late        A4      A4's own result of the event 1 ahead
output      A3      the A4 output register, the event 2 ahead
write       A3      the word written at the last edge, the event 3 ahead
held        A3      the word written one edge earlier, held, the event 4 ahead
==========  ======  ==========================================================

A3 takes the newest of its three sources. At every write the model checks that
the word equals the word in memory plus one, which is what sequential
processing gives, and that events leave A5 in the order they entered A1.

With all bypasses the model passes: 139,968 states, 419,904 rules, no error.
Every same-path distance from 1 to 5 is covered, and so are five events of one
path in a row. Each bypass is a constant, and clearing one gives the shortest
counterexample below (events by path, one per cycle, then idle cycles).

==================  ================  ===========================================
cleared             input             result
==================  ================  ===========================================
``BYPASS_LATE``     0, 0              second event counts from the old word
``BYPASS_OUTPUT``   0, 1, 0           third event misses the first
``BYPASS_WRITE``    0, 1, 1, 0        fourth event misses the first
``BYPASS_HELD``     0, 1, 1, 1, 0     fifth event misses the first (its read is
                                      captured at the edge of the first one's
                                      write)
``NEWEST_FIRST``    0, 0, 1, 0        last event takes the distance 3 word over
                                      the distance 2 one
==================  ================  ===========================================

The committed model has every bypass on.

Reference model
---------------

``model/ldr_ref.py`` is plain Python 3.11. ``Slice`` holds the path state, the
ring, the next-send words and the registers, and carries out send records, ACK
steps 1 to 10 and scrub events at transaction level. Its ``clock`` method adds
the port timing: one record and one ACK or scrub per edge, an ACK that does
not see a record of the same edge, the scrub counter, ``ack_ready`` low after
an ACK when ``LANES`` is below 16, the initialization sweep, the request FIFO
with its room check and the credit counter, and the request 7 cycles after its
ACK. ``Top`` adds the merge buffers with round-robin pick, the replay queue
with the bank captured at the merge, the connection table and its registers,
the credit count behind ``rq_online``, and the 11-cycle latency.

``tests/test_ref_model.py`` runs 29 directed cases and 3 open ones (below) in
well under a second. Every case was seen to fail on a deliberately broken copy
of the model (outside the repository): ACKs that read state up to 5 edges old
or take the oldest of several earlier ACKs, replay bits not set, a high-water
offset that follows next-send back, a path opened at next-send, a threshold
loaded from the reset value, no room check, a lane hold missing or one cycle long, acknowledgement
limited to sent offsets, scrubs that form nothing or ignore the timeout, a
record seen by an ACK of the same edge, a slot that keeps its first stamp, a
fixed-priority merge, a bank read at lookup, credits counted while
``rq_online`` is low, a slice latency of 7, and a window check that takes
``delta = -16``.

The three open cases are marked as expected failures, strict, so that a
change to the rule makes them fail until the marker is removed. The first two
pass on a copy of the model with the fix proposed in questions 1 and 2. The
third needs a rule for the scheduler, not a change in the slice.

What the models leave out
-------------------------

* Multiple paths in the replay model. Paths share only ``now``, the request
  FIFO and the credits. The model lets ``now`` move freely and gives the one
  path the whole FIFO.
* The filter values, ECN fraction and srtt_log, which no request rule reads.
* Register writes, and the uncertainty of a write within ten cycles of an ACK.
* The cycle timing of records against ACKs, of credits at the edge where
  ``rq_online`` rises, and of lanes below 16. The reference model and its tests
  cover these.
* The merge, the replay queue and the connection table in the Murphi models.
* PSN and stamp wrap-around. The model's PSNs are integers.
* Stale ACKs in the default run, and liveness with stale ACKs at all
  (``STALE_ACKS`` above).

Questions for the specification
-------------------------------

Each question comes with the case that raises it. The interface note now
settles questions 1 to 7 in its sections Rules for the neighbours and Known
limits: a timeout above the send-to-record time with copies dropped by the
scheduler (1), the 16-packet rule with free samples on an overrun (2), stale
replays dropped by the scheduler (3), and limits 4 to 7 as stated. The retry
flag proposed for question 1 was tried in the model and rejected, because a
path whose replayed holes never all read young stopped asking.

1. **Replay age.** The scrub ages a replayed offset by its ring stamp, which is
   the original send until the replay record arrives. A replay formed when the
   original is older than REPLAY_TIMEOUT is formed again by the next scrub
   while it still waits for credits, and again by every later scrub until its
   record arrives (``test_queued_replay_is_not_formed_again_by_scrub``). We
   propose to keep in the window word the ``now`` of the path's last replay
   request and to age from the later of the two stamps, and to require the
   scheduler to act on a replay within REPLAY_TIMEOUT.
2. **Transport window.** A record of PSN p + 16 accepted before the ACK that
   reports p is taken overwrites the stamp of p. The ACK counts
   SEND_OVERRUN_COUNT and then samples the newer stamp
   (``test_send_overrun_takes_no_sample_from_an_overwritten_slot``). The
   specification should state that the transport sends p + 16 only after that
   ACK has been taken (the same edge is enough,
   ``test_record_sixteen_ahead_at_the_ack_edge_is_not_seen``), and an ACK that
   counts an overrun should take no sample.
3. **Stale replays.** A replay record of a PSN that has already left the
   window writes the slot of the PSN 16 above it, which may be in flight, and
   that PSN's ACK samples the replay stamp
   (``test_stale_replay_does_not_corrupt_the_sample_sixteen_above``). The
   scheduler must drop replay requests for PSNs that the transport knows are
   acknowledged, and the specification should say so.
4. **Retransmissions the block did not ask for.** The slice cannot tell them
   from new sends. Their ACK samples the retransmission's stamp
   (``test_transport_retransmission_is_sampled_from_its_own_stamp``), which is
   wrong when the original arrives. The specification should state this.
5. **ACK_OUTSIDE_COUNT on legal traffic.** A path opened by a replay of R has
   its base at R + 16. The receiver's next ACKs, with ``base_psn = R`` while R
   is missing, are 16 below the base and count in ACK_OUTSIDE_COUNT
   (``test_ack_of_the_replay_that_opened_the_path_counts_outside``). Either the
   lower bound becomes -16 or the count is described as not an error.
6. **Probe after replay.** When a gap passes the threshold in one ACK, the
   replay goes first, and the next ACK or scrub with the gap still open sends a
   probe that names the replayed offset. Should a replay request set
   ``suspect``?
7. **Losses the block never asks for.** A tail loss with fewer than ``t + 1``
   packets beyond it, and a loss below the base of a path that opened at
   next-send + 15, are recovered only by the transport's own timer. Also,
   ``now`` moves only with records, so on an idle slice a lost replay is never
   asked for again. The specification should state both limits.
8. **Scrub details.** The models store ``hw_pre`` as the new ``hw`` in a scrub,
   count a scrub's dropped request in REQUEST_DROP_COUNT (it is not an error
   count) and let a scrub send a probe.
9. **Request room.** The reference model counts every request formed and not
   yet sent on ``rq_valid``, and checks room at the edge the ACK or scrub is
   accepted. The specification should define room by what is visible at the
   ports.
10. **Counts of a dropped ACK.** Step 1 counts SEND_OVERRUN_COUNT before step 2
    may drop the ACK. The models count it.
11. **Filter difference.** ``e = S - srtt`` is taken as a plain signed
    difference of the two 16-bit values, not modulo 2^16.
12. **Probes.** The models assume that the scheduler sends no packet, and so no
    send record, for a probe request.
13. **Merge credits.** "One cycle later" is taken as: an entry freed at edge E
    is counted by the slice at edge E + 1.

Running
-------

``make model`` builds each verifier under ``build/model`` and fails on any
error, violation or cover point that is never reached. ``MODEL_OUT``,
``MODEL_THREADS`` (2) and ``RUMUR`` can be set on the command line. A
relaxation is tried by editing its constant, and the counterexample is printed
with only the fields that change from step to step. The directed cases run with
``python3 -m pytest tests/test_ref_model.py``.
