Design review
=============

The plan was reviewed twice by engineers who had no part in it and who were
given only the requirements and the plan. Each row below is a fault that they
showed with a concrete case, with the fix that was made and the test or run
that covers it. The bench runs are named as in ``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ACKs of one path 4 cycles apart. The later ACK's read is captured at the
       edge of the earlier one's write-back and returns the old word, so the
       later write-back erases the earlier ACK's received bits, base advance and
       filter step, and delivered packets are replayed.
     - high
     - Early bypass at A3 of distances 2, 3 and 4 (A4 output, A5 write-back, and
       the previous write held one more cycle), late bypass at A4 of distance
       1. The depth is stated in the interface note.
     - pipeline model with distances 1 to 5; bench run ``distances``
   * - R2
     - Back-to-back ACKs with one hole beyond the threshold. With the replayed
       bits set in A5, each following ACK requested the same PSN again.
     - high
     - Replay mask, replayed bitmap and suspect flag are decided in A4, inside
       the loop. A5 only formats the request.
     - bench run ``losses`` (one request per loss); loop timing after placement
   * - R3
     - A replayed record (PSN 101 with next-send 116) moves next-send back to
       102, and ACKs for 102 to 115 look unsent, so the window stalls.
     - high
     - The window keeps a sent high-water offset that only rises. Replayed PSNs
       give no RTT sample.
     - bench run ``losses``; reference model test
   * - R4
     - Credits returned while ``rst_n`` holds the block are lost, and the
       request path deadlocks after reset.
     - high
     - New output ``rq_online``. Credits count only while it is high, and the
       scheduler returns its free slots when it rises. The slices' counters
       toward the merge start full.
     - bench runs ``reset_main`` and ``credits``
   * - R5
     - ``rst_n`` alone in mid-traffic. A fixed window base put every later ACK
       outside the window, or stamps from before the reset were read, and the
       initial threshold came from a register that had just been reset.
     - high
     - The sweep marks paths unset. The first ACK after a valid record opens the
       path from the live registers and gives no sample or request (see also
       S6).
     - bench run ``reset_main``; replay-rules model
   * - R6
     - A full request path held ``ack_ready`` low while records kept flowing, and
       the ring slots of waiting ACKs were overwritten.
     - medium
     - ACKs are never held back for request space. A4 drops a request that
       has no room, counts it and leaves the replayed bits clear.
     - bench run ``credits``
   * - R7
     - ``rst_n`` falls 200 ps after an edge, registered ready outputs stay high
       to the next edge, and a transfer is retired upstream and lost.
     - medium
     - First fixed by gating the ready outputs with the asynchronous reset.
       That fix was replaced after S5: the ready outputs fall from flops two
       edges after ``rst_n`` falls, and the logic behind them is reset one edge
       later, so the last accepted transfer is taken by running logic.
     - bench run ``reset_main`` at random phases
   * - R8
     - The SRAMs alone draw about 2.1 W/mm2 in a slice, and the mesh with bumps
       50 um apart drops 2.0 to 4.1%, over the top's share.
     - high
     - Bumps 35 um apart per rail, feed points spread over each pad, M6 and M7
       straps at full density over the slices. Drop split 0.5% slice and 2.5%
       top.
     - sign-off ``ir`` at both levels (not yet run)
   * - R9
     - Slices flush with the west and south die edges leave no room for port
       buffers or the clock feed of slices 2 and 3.
     - medium
     - About 6 um of margin on the west and south edges, with the north band
       grown to keep the aspect.
     - top floorplan script and the floorplan check
   * - R10
     - Software flips a bank while replays are queued, and queued requests
       leave with the new connection.
     - medium
     - The bank is taken at the merge and stored in the queue word. A status
       register counts queued requests per bank.
     - bench run ``registers``
   * - R11
     - A register budget of 2.0 + 0.5 + 2.5 ns uses the whole 5 ns period.
     - low
     - The slice gets 2.4 ns.
     - flat timing across the hierarchy (not yet run)
   * - R12
     - With 8 lanes, ready stays high after an ACK of 16 packets and the next
       ACK collides with its second lane group.
     - medium
     - ``ack_ready`` is low for ``ceil(16 / LANES) - 1`` cycles after each ACK.
       Every ACK counts as 16 packets, because which slots are new is known
       only in the loop.
     - reduced-lane bench ``tb/ldr_slice_lanes_tb.sv``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Base 3, packet 3 lost, high-water at 10. The sender sends 10 to 18 and
       replays 3, so next-send reads 4. An ACK of 3 to 18 finds 10 to 18
       unsent and discards their bits. The window then stalls and delivered
       packets are replayed.
     - high
     - An acknowledged packet must have been sent: A4 also raises the
       high-water offset to one past the highest acknowledged offset (step 3
       and 6 of the ACK processing).
     - reference model test; bench run ``losses``
   * - S2
     - A replay dropped for want of room is never formed again if the path gets
       no later ACK (the last packets of a message).
     - high
     - Scrub events: every idle ACK cycle runs one path, in turn, through the
       loss decision without touching the filters.
     - bench run ``credits``; reference model test
   * - S3
     - A replayed packet that is lost again is never requested again, and the
       path stops once its 16 slots fill.
     - high
     - A scrub event treats a replayed slot whose ring stamp is older than
       REPLAY_TIMEOUT as not replayed. ACKs do not, so only the scrub round
       repeats a request.
     - bench run ``losses``; reference model test
   * - S4
     - A credit pulsed as ``rq_online`` rises is counted, and the same slot is
       returned again when the scheduler sees ``rq_online`` high: 17 credits
       for 16 slots.
     - medium
     - The interface note requires ``rq_credit`` low while the scheduler sees
       ``rq_online`` low, and counts a pulse only when ``rq_online`` was
       already high in the cycle before.
     - bench run ``credits`` (a bench assertion on the scheduler's side)
   * - S5
     - Ready outputs gated by the asynchronous reset change inside the setup
       window of neighbouring flops that are not being reset, and the path
       cannot be timed (62 ps left from the reset pin to the ready pin).
     - medium
     - Reset assertion is synchronized too. Ready and online outputs fall from
       flops two edges after ``rst_n`` falls, the logic behind them one edge
       later. The minimum reset length of 8 cycles covers it. This replaces the
       fix of R7.
     - bench run ``reset_main``; timing of the ready outputs as ordinary paths
   * - S6
     - Packets 0 to 9 sent, 3 lost, reset, the first record after the sweep is
       the replay of 3. The path opens at base 4, and an ACK of 4 to 9 reads
       stamps from before the reset as fresh samples.
     - high
     - The path opens at next-send + 15, above every packet that can already
       be in flight. The high-water offset stays 0 until next-send passes the
       base.
     - bench run ``reset_main``; reference model test

Found by the models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The scrub ages a replay from its ring stamp, which is the original send
       until the replay's record arrives. A replay formed when the original is
       already older than REPLAY_TIMEOUT is formed again by the next scrub
       while it still waits for credits.
     - medium
     - REPLAY_TIMEOUT is set above the time from a send to its replay's record
       (a rule in the interface note). A replay that timed out and was formed
       again is still repeated by later scrubs until its record arrives; the
       scheduler drops copies of a replay it holds. A retry flag in the window
       word was tried in the model and rejected: a path whose replayed holes
       never all read young stopped asking.
     - replay-rules model (cover point for the repeat); reference model tests
   * - M2
     - A transport 16 packets ahead of the ACKs that the slice has taken
       overwrites a stamp before its ACK samples it.
     - low
     - The 16-packet rule is stated for the transport; the overrun is counted
       and that ACK's samples are free.
     - replay-rules model with ``SENDER_AHEAD``; reference model test
   * - M3
     - A replay of a PSN that has already left the window writes the ring slot
       of the PSN 16 above, whose ACK then samples the replay's stamp.
     - low
     - The scheduler drops replays of PSNs that the transport knows are
       acknowledged (a rule in the interface note).
     - replay-rules model with ``STALE_REPLAY``; reference model test

Found by the sign-off checks
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The scan-mode reset bypass was written as a mux, and synthesis folded it
       into an OA222 with a consensus term. With ``scan_mode`` held low the
       reset pin stayed sensitized through that term to 335 registers, so the
       functional mode had unsynchronized reset paths in timing and in the
       crossing search.
     - medium
     - The bypass is an inverter and an AO22 of the kit behind the
       ``ldr_test_mux`` wrapper, which case analysis blocks.
     - sign-off crossings and structure at both levels
   * - L2
     - Found while tracing the mutant survivors: a register read whose
       acknowledge is crossing when ``rst_n`` falls completes with 0, because
       the ``clk`` side clears its read-data hold register.
     - medium
     - The hold register has no reset; the interface note states the allowed
       values of such a read.
     - bench run ``reset_main`` (reads across ``rst_n``, run 05)
   * - L3
     - Found the same way: at power-up the ``clk`` domain can carry out the
       unknown request of a register domain whose reset has not yet taken
       hold, as a write to any register.
     - medium
     - A power-up rule in the interface note: ``rst_n`` stays low until
       ``reg_rst_n`` has been low for its minimum length. No RTL can tell an
       unknown request from a real one.
     - bench run ``reset_both`` (read-back of every setting after a
       random-start power-up)

ECO revision
------------

The ECN-aware revision (rising step halved above ECN_LIMIT, ECN-echoed offsets
left out of the reordering depth) was reviewed against the interface note,
section "ECO revision". The review read the RTL patch, the patched bench and both reference models, and then ran
directed cases on the patched sources in the simulator. The table keeps the
same columns as above, and its last column says whether each row was shown by
simulation or found by reasoning alone. Each case is reachable from the slice
ports and the register port.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - shown by
   * - E1
     - THR_MIN above THR_MAX. By step 8 every changed threshold is then
       THR_MAX, but the clamps of the loop test the old threshold against the
       bounds moved by the step and pick THR_MIN whenever the new value lies
       below it and not above THR_MAX. Case 1: THR_MIN 0x30, THR_MAX 0x08,
       THR_INIT 0x0C, ten records from the base, then ACKs of offsets 3, 4
       and 5 three cycles apart. The second ACK decays the threshold from 2.0
       to 12.0 instead of 2.0, and the third ACK sends no replay of offset 2
       (bitmap 0x4 expected). Case 2: ECN_GAIN 0, ECN_LIMIT 0, a first ACK
       with every sack bit marked (delta -3, sack and ecn 0x0047), then
       THR_MIN 0x30 and THR_MAX 0x10 written, then the late ACK of offsets 0
       and 1. The halved rise from 2.75 gives 12.0 instead of 4.0, and the ACK
       of offset 8 that follows sends no replay of offset 0 (bitmap 0x1
       expected). The halved step of the ECO copies the clamp of the full
       one, so both rises and the decay are affected. The effect is that a
       path stops asking for replays of holes up to 12 packets deep.
     - fault (base revision, inherited by the ECO; needs THR_MIN > THR_MAX)
     - Spec: THR_MIN must not exceed THR_MAX, and the threshold is free
       otherwise. This keeps the frozen base. The RTL alternative is a held
       flag ``held_min > held_max`` that selects the ceiling in ``raise``,
       ``lower``, ``raise_over`` and ``lower_over``, which adds one more
       select to the loop. The random register writes of the bench keep
       THR_MIN at 16 or below and THR_MAX at 16 or above, so no run reaches
       this case.
     - simulation: both cases fail on all four ports with "requests never
       came", the model expecting the replay
   * - E2
     - Every directed ECN case places the late ACK 3 cycles after the first,
       and the ACK of offset 8 3 cycles after it. The late bypass at distance
       1 (the compare on ``a4_ecn_frac``, and the hole depths that the
       ACK ahead leaves with the marked slots of the event behind at 0), the
       early bypass at 2 and 4 and the macro read at 5 are reached by random
       traffic only. The ``ecn_write`` run with seed 24 predicts 36 raises, 6
       of them with the halved step.
     - weakness
     - Bench: repeat the cases of ``ecn_lanes`` and ``ecn_limit`` with the
       late ACK 1, 2, 4 and 5 cycles after the first (the ``late_gap``
       argument of ``ecn_case`` exists but is never used). The distance
       cases are now the ``distances`` phase of the ``ecn`` run. It also
       fails when the bypass case compares ``a3_ecn_frac`` in place of
       ``a4_ecn_frac``, which every other phase of the run passes.
     - simulation: ten cases at each gap from 1 to 5 on all four ports, 400
       requests checked exactly, all pass, so the RTL is right there
   * - E3
     - The reduced-lane builds are run by make on the base sources only. The
       reduced-lane bench never writes ECN_LIMIT, so at its reset value 0xFF
       no path halves its step, and its traffic (12 paths, 30 cycles of
       jitter) gives no threshold raise at all at 4 or 8 lanes. The ECN
       marks, the halved step and the raise itself are unchecked below 16
       lanes.
     - weakness
     - Bench: run the reduced-lane bench on the patched sources as well, with
       ECN_LIMIT and ECN_GAIN written at start-up and the jitter raised to
       150 to 200 cycles.
     - simulation: with those settings, 4 and 8 lanes, seeds 1 to 3 and
       ECN_LIMIT 255, 0 and 60, up to 5 raises and 4 halved raises a run, all
       requests as the model predicts
   * - E4
     - The ECO bench list drops ``reset_main`` and ``reset_reg`` to make room
       for the four ECN runs. Each reset alone in mid-traffic, and an access
       in the first cycle after it, is then tested only by the resets that
       ``random`` with seed 11 draws, and ECN_LIMIT is never shown to keep
       its value across ``reg_rst_n`` alone or to return to 0xFF after
       ``rst_n`` alone.
     - weakness
     - Bench: fold ``ecn_lanes``, ``ecn_limit`` and ``ecn_ends`` into one run,
       which brings both reset runs back within the twelve.
     - simulation: ``reset_main`` (seed 7) and ``reset_reg`` (seed 8) pass on
       the patched sources, and a directed run shows ECN_LIMIT 0x10 to 0x13
       kept across ``reg_rst_n`` and back at 0xFF after ``rst_n``
   * - E5
     - The stored reordering depth is read by no port and by no logic of the
       slice, since the threshold rises on the hole depths. ``a3_ecn_slot``
       (16 flops) and its mask in the reordering candidates feed only
       ``a4_reorder``, so no bench can check them and their mutants survive.
       They also count against the disturbance, which is already far over the
       200 cells allowed.
     - note
     - Spec: state that the stored depth is internal and free, and drop
       ``a3_ecn_slot`` and its frozen exception from the patch. Otherwise
       only the equivalence check covers it.
     - reasoning
   * - E6
     - The directed part of ``ecn_write`` accepts bitmap 0x1 or 0x5 at every
       delay, so "the new one after it" rests on the model. The model keeps
       both values until 16 cycles after the acknowledge, which covers the
       ACKs from about 30 cycles after the write lands. The interface note
       promises the new value from 10 cycles. The landing edge is not seen at
       the ports, so the bench cannot check it more closely.
     - note
     - None needed. The printed sequence (old up to 12 cycles after
       ``reg_req`` rises, new from 16) agrees with the note.
     - simulation (``ecn_write``, seeds 24, 41 and 42)

The following edges were checked and found to hold:

* ECN_LIMIT at 0 and 255. The compare is strict and ``ecn_frac`` never
  exceeds 255, so 255 never halves, and 0 halves any fraction above 0.
* A write of ECN_LIMIT in mid-traffic. Each ACK makes one compare, in A4, of
  its fraction after the bypass choice with the live register. An ACK reaches
  A4 at most 6 edges after it is accepted (4 lanes), and the held step
  settings take effect one edge later,
  so ACKs accepted more than ten cycles after the write see the new value.
  ``half_floor`` and ``half_ceiling`` are loaded from the same settings at the
  same edge as ``held_step``, ``raise_floor`` and ``raise_ceiling``, so a
  THR_STEP, THR_MIN or THR_MAX write never gives an ACK a mix of old and new
  bounds.
* Resets. ECN_LIMIT sits in the ``clk`` domain behind the core reset, and its
  clock gate is held open in reset.
* The opening ACK. It sets ``ecn_frac`` to 0 and gives zero hole depths, so
  the ACK behind it at distance 1 neither halves nor raises.
* ACKs below or above the window, and dropped ACKs of unset paths. They
  change neither ``ecn_frac`` nor the threshold.
* Offsets k < delta. The mask is kept by ring slot, and slot s carries bit
  ``s - base_psn[3:0]``, which is ``(k - delta) mod 16`` for any base. It
  therefore also holds after the ACK ahead has advanced the window.
* The event behind. The A2 and A3 registers move every cycle, so the marks
  that zero the hole depths in A3 are those of the event that reads them in
  the next cycle. A scrub carries sack 0 and so has no marks. Below 16 lanes
  a held ACK fills A2 with ``a2_valid`` low, and no event hits on it.
* The early raise mask. ``a3_deep`` takes the marks of its own event in A2.
* Both reference models follow the rule as written (lane ``(k - delta) mod 16``,
  the fraction before the ACK, step shifted down), and the model tests pass.

What was done with the findings:

* E1: the interface note now says that THR_MIN must not exceed THR_MAX. The
  base revision is frozen and keeps its clamp, and the ECO's halved step uses
  the same one, so both revisions behave alike. The two cases are not in the
  bench, since they would fail by design on both revisions.
* E2: the ``distances`` phase of the ``ecn`` run.
* E3: ``make lanes-eco`` runs the 8- and 4-lane benches on the patched sources
  with an ECN phase (halved raises at both lane counts), and the base RTL is
  its bad input.
* E4: ``reset_main`` and ``reset_reg`` are back in the ECO bench (run 14).
* E5: kept. The requirements have ECN-echoed lanes leave the reordering-depth
  sample, and the stored depth is part of the filter state, so the patch keeps
  the mask on the stored depth. Its mutants are listed as unobservable (run
  14), and the equivalence proof covers it.
* E6: no change.

Spare cells and hand patch
--------------------------

The base slice carries 44 spare groups, and the ECO is a hand patch mapped onto
them. The review read the spare script, the hand patch, its mapping and the
apply step. It then ran the cheap steps on the base layout with the 44 groups:
the taps, the timing at the taps, the patch's synthesis and the map, with the
map's slack estimate printed per output of the patch. It also ran the scan-shift
structure, the sign-off structure check and queries of the base's DEF and
netlist. No layout was run. Figures from an ECO layout belong to the previous
trial of the plan (40 groups), which ran the same steps. The last column
says whether each row was shown by a run or found by reasoning alone.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 26 14 13

   * - #
     - failing case and effect
     - severity
     - fix
     - covered by
     - shown by
   * - P1
     - In the macro band each row height is cut into six segments.
       ``spare_place`` tries every segment at the centre's height before the
       next height, and it clamps each 7 um window into its segment, so a
       group puts a few cells in each segment along the row. In the base, 12
       of the 14 event-input groups have centres at x = 2 to 11 um and their
       cells near x = 73 um, and g12 lies 80 um off. Group g14 (state) lies
       86 um off, and the
       register-port and bridge groups 18 to 27 um off. Group g3 spans
       x = 2.3 to 126.3 um with its ties at the east end. Its tie nets then
       cross the slice, and the base's final limits report has 205 spare
       inputs over the 320 ps slew limit (707 ps at ``spare_g3_oai22_4/A2``).
     - fault
     - Order the sites by their distance from the centre in both axes, and
       leave out segments whose nearest site is more than half a row length
       away. Place each tie beside the gates it drives. Stop with an error
       when a group covers more than about 10 by 3 um, and write the placed
       mean into ``spares.txt``.
     - A check of ``spares.txt`` against the placed DEF (at most 5 um off),
       which fails on the current base. Sign-off ``electrical`` on the base.
     - run: group means and boxes from the base's DEF, and its limits report
   * - P2
     - The map writes the edit list whatever slack it estimates. On the base it
       estimates -312 ps at ``a4_thr`` and ``a4_over_whole``, -234 ps at
       ECN_LIMIT and the bridge's read register, -222 ps at ``a1_ecn_slot``,
       -44 ps at ``a3_deep`` and -31 ps at the candidates. Synthesis of the
       patch alone misses its constraints by 17 ps. The estimate (35 ps a
       gate, 1.5 ps a micron, no slew) is optimistic. In the previous trial a
       44 fF spare net had 364 ps of slew, and the layout ended at -52.3 ps at
       an ``a1_ecn_slot`` spare, -26.3 ps at ``a4_reorder[3]`` and -16.7 ps at
       ``a3_deep[1]`` after repair, with 441 cells added and 70 resized
       against the 200 allowed.
     - fault
     - Stop the map when the estimated worst slack is below 0 ps, and report
       the worst slack of each output group. The causes are in P1, P3, P4,
       P6, P7 and P8.
     - The map step itself. ECO setup and the changed-cell count at sign-off.
     - run: the map on the base, exit 0 at -312 ps
   * - P3
     - The halved raise is built behind the bypass choice. The select of
       ``a4_thr`` or ``a3_thr``, the 6-bit sum, two signed compares, the
       clamp, the shift into ``over_half`` and the last select make about 20
       levels of x1 spares. They start at registers near 370 ps and must reach
       the D pins of ``a4_thr`` by 1141 to 1154 ps, where the base's own
       result arrives at 1016 to 1032 ps. The gates come from nine groups
       (g26, g29 to g32, g34, g35, g37, g38 and g40), and three of those are
       outside the discriminator. The threshold loop misses setup.
     - fault
     - Reuse the base's raise arithmetic. The ECN compare reads registers only
       (``a3_hit``, both fractions and ECN_LIMIT), so early in the cycle it
       can select ``THR_STEP >> 1``, ``half_floor`` and ``half_ceiling`` in
       place of ``held_step``, ``raise_floor`` and ``raise_ceiling`` at the
       inputs of the base's raise. The raise decision then selects as before.
       This is exact if those three registers feed only the raise, which the
       taps step can check. The RTL patch should take the same form, so that
       the proof matches it. The other fix is groups with adders placed at the
       ``a4_thr`` flops.
     - ECO ``threshold_slack`` and setup at sign-off. The map estimate per
       output.
     - run: map estimate (-312 ps); the fix by reasoning
   * - P4
     - Two masks sit in front of registers with little slack. ``a3_deep`` has
       47 to 67 ps (data at 1077 to 1100 ps, required at 1132 to 1154 ps), and
       the candidates have 55 to 97 ps. One AND2 and its detour cost more.
       The estimate is -44 ps and -31 ps, and the previous trial ended at
       -16.7 ps at ``a3_deep[1]`` and -26.3 ps at ``a4_reorder[3]``.
     - fault
     - Mask behind ``a3_deep`` instead. It keeps the base function, and its
       readers in the early raise take ``a3_deep & ~a3_ecn_slot``, which is
       the same event one stage later (``raise_early`` arrives at 661 ps). The
       RTL patch must change alike. For the candidates, place AND2 spares at
       the ``a4_reorder`` flops, or mask an input of the candidate term that
       arrives earlier.
     - ECO setup at sign-off. The map estimate per output.
     - run: tap times and map estimate
   * - P5
     - ``scripts/scan_shift.py`` takes each chain's length from the stitching
       lines of the place log, which are written before the spares are
       spliced in. On the base, 13 of the 16 chains are longer than recorded
       (chain 14 has 221 flops, 197 recorded). The structure report lists 13
       problems, and the bench would shift 213 cycles, fewer than the longest
       chain, so the check fails on a correct base.
     - fault
     - ``spares.tcl`` prints the ``scan chain N: CLOCK, M flops`` lines again
       after the splice. The reader keeps the last line of each chain. The
       polarity is traced through the netlist, so it follows the extra
       inversion of each spare flop.
     - ``make scan-shift`` on the base with spares, and ``scan-shift-bad``,
       which must still fail.
     - run: ``scan_shift.py prepare`` on the base netlist and place log
   * - P6
     - ECN_LIMIT's data and the OR into ``rdata_hold_q`` are estimated at
       -234 ps. The threshold loop took gates of the register-port groups
       (g37 and g38 lie on its path), and those groups are 18 to 22 um off
       (P1). The tap times also mix frames. ``addr_q`` and ``wdata_q`` arrive
       on ``reg_clk``, the paths to ``clk`` registers are timed by the 952 ps
       maximum delay that ignores latency, and at a D pin that both clocks
       reach, the latest arrival plus the worst slack need not be the required
       time of one path.
     - weakness
     - Map the outputs of each unit onto that unit's groups first, and keep
       the loop out of the register-port and bridge groups. Time taps that
       launch on ``reg_clk`` from the maximum delay (952 ps less setup from
       the launch pin).
     - Sign-off ``slack`` and ``constrained`` on the ECO slice.
     - run: map estimate; the frames by reasoning
   * - P7
     - A new register's flop is chosen next to one base register. The base put
       ``a1_sack_slot`` at its readers in A2, so bits 13 and 15 of
       ``a1_ecn_slot`` go to bridge group g40, more than 100 um from the rotator
       that drives them (-222 ps). ``a3_ecn_slot`` is placed next to
       ``a3_deep`` in the state unit, while its readers are the candidates in
       the discriminator.
     - weakness
     - Choose the flops as the gates are chosen, by the weighted place of the
       D cone and the readers. ``a1_ecn_slot`` then goes to the rotator,
       ``a3_ecn_slot`` to the pick, and ``a2_ecn_slot`` between ``a3_deep`` and
       ``a4_hole_depth``.
     - The map report (flop distances) and ECO setup.
     - run: the map report
   * - P8
     - The patch takes 484 gates. The discriminator's 12 groups hold 60 AND2
       and 12 BUF, but the hole depths alone need 64 AND2 and the loop most
       of the OAI22, so gates spill into other units. Gates lie a median of
       14 um from their ideal place, 67 um at p90 and 126 um at most, and the
       ten farthest are BUFs at 118 to 126 um (one a group, 21 used).
     - weakness
     - Size each unit's mix from the patch, with more AND2, OAI22 and BUF in
       the discriminator and state groups. Let the patch's synthesis use NOR2
       on the QN taps where AND2 run short.
     - The map report, with use per unit added.
     - run: the map report
   * - P9
     - The map takes ECN_LIMIT's flops from groups that ``spares.txt`` names
       as register port and never reads their clock. They are right in the
       base (g37 to g39 hang on leaves of the GCLK of ``u_reg_port.u_gate``,
       the other 123 flops on ``clk``). The random check does not compare
       clocks, so a mislabelled group would pass until the equivalence proof.
     - note
     - Check the clock root of each chosen flop against its role in the map.
     - Sign-off ``equiv`` (clocks) on the ECO slice.
     - run: clock nets of the spare flops in the base netlist

The following were checked and found to hold:

* ECN_LIMIT's reset and load. The settings' clock gate is enabled by a write
  or by reset, so the patch's data select (0xFF in reset, else the write data
  at 0x00A, else the old value) behaves as the RTL's synchronous reset and
  write. The select has no write term, and needs none on that clock.
* The read-back. The base reads 0 at 0x00A and the read register loads only
  with ``access_valid``, so the OR gives the RTL's value, on writes to 0x00A
  too.
* The halved clamp. The ceiling wins over the floor as in ``raise()``, and
  both bounds are 8-bit signed. The random check drives the held registers
  with any contents, THR_MIN above THR_MAX included.
* Tap polarity. QN taps are inverted and data pins are taken as they are. The
  map's check found no wrong endpoint on 5 sets of 16,384 random words.
* The candidate-term rule. The base has one such term (slot 7), and the check
  passes with it. A term that also carries another candidate's negation (a
  priority product) would need that candidate's mask too. The check would
  show it.
* Random words against a proof. The check compares next-state functions only,
  and not clocks, the order of resets or scan. A 13-bit address decode is hit
  about ten times. The proof is sign-off's ``equiv`` on the ECO slice.
* Unused spares. Sign-off ``structure`` passes on the base with 44 groups (16
  listed unread inputs). ``equiv``, ``rtl`` and ``gatesim`` passed with the 40
  groups of the previous trial.
* Channel mouths and macro clearance. The spares keep 1.2 um from the macros,
  more than the 1.08 um halo, and no spare of the 1,584 lies in a placement
  blockage.
* Shift-mode hold and chains. Base hold at SS is +26.4 ps, and the worst paths
  are links inside a group (``spare_g7_sdf_1`` to ``spare_g7_sdf_2``). Those two
  flops sit on different leaves, 46 ps apart, unlike what the script's comment
  expects. The slice keeps its 16 chains.

The review was made before the fixes below. What became of each row (runs 21
and 22):

* P1 fixed. A group takes only a row segment within one row length of its
  centre, and the groups then lie at their centres. The base's ``electrical``
  check passes (ties at 14 inputs a net). The check of ``spares.txt`` against
  the placed DEF was not added.
* P2 not taken as a stop. The map's estimate (35 ps a gate, 1.5 ps a micron)
  said -198 ps for the kept layout, which ended at 0.0 ps in the flow and
  +9.8 ps at sign-off, so it is a poor gate. The map reports it, and the ECO's
  setup at sign-off is the judge.
* P3 not taken. The RTL patch stays as the interface specification's section
  ECO revision states it, and the halved ``over`` word of that patch is a shift
  of the halved threshold, not of ``a4_over_whole``, so the base's raise with a
  halved step would differ from it on register contents that the proof allows.
  The halved raise instead gets nine groups of its own at the threshold
  registers, and it meets setup there.
* P4 not taken, for the same reason. The last gates of the masks go to the
  registers that they feed and choose their spares first. ``a3_deep`` and
  ``a4_reorder`` meet setup at sign-off in run 21.
* P5 fixed. ``spares.tcl`` walks the chains again after the splice and prints
  their lengths, and ``make scan-shift`` passes on the base with spares.
* P6 partly addressed. The register port and the bridge have groups of their
  own, and the bridge's OR is a last gate at ``rdata_hold_q``. The tap times
  still mix the two clocks' frames at ``rdata_hold_q``.
* P7 stands as a weakness. Flops are still chosen beside one base register
  (57.0 um at most from it in run 21). Setup is met.
* P8 fixed in the mix and counts. The group now holds 6 AND2, 5 OAI22, 5 INV
  and 2 BUF, and its 46 copies stand by demand (events 14, state 9, threshold
  9, hole depths 7, register port 4, bridge 2, filter 1). Gates lie a median of
  7.0 um from their aim and 49.2 um at most.
* P9 stands as a note. Sign-off's ``equiv`` compares each register's clock,
  and it passed on the ECO slice of run 21.

Metal-only ECO
--------------

The next ECO revision is to share the base revision's base layers, so the ECO
may only rewire spares. The review read the plan's section on it, the spare
script, the ECO stages and the threshold recovery. It then queried release
1.3's layouts: the ECO slice's repair cells, their nets and drivers, the base's
cells and fill at the same sites, the base's slack at the cells that the ECO
swapped to SLVT (one corner, SS, extracted wires), and the hold reports at FF.
No layout or sign-off was run. The last column says whether each row was shown
by a query or found by reasoning alone.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 26 14 13

   * - #
     - failing case and effect
     - severity
     - fix
     - covered by
     - shown by
   * - M1
     - The repair spares copy the sites of release 1.3's 69 buffers, but the
       new base is placed again. 40 of the 44 slew buffers sit on 23 nets of
       spare flops that the map made new registers (23 on a flop's QN, 17
       behind another repair buffer). They form chains of up to three
       buffers from the event groups at x = 5 to 12 um to readers at x = 97
       to 123 um (``spare_g7_sdf_2`` drives ``load_slew21496`` across
       118.5 um, which drives ``load_slew21497``). The other four sit on two
       bits of the bridge's ``wdata_q`` and behind two spare OAI22. The 25 setup
       buffers hang on the QN of ``a3_filter[59]``, ``a4_thr[1]`` and
       ``a3_hit`` and on spare gates of g32 to g38. Such a site serves only
       if the map picks the same spare flop for the same register and its
       readers stay where they were. More spares after global placement move
       detailed placement, repair, the tree and the routes, and the map then
       chooses again. The fix of P7 (flops at their readers) would remove
       most of these nets. The effect is spares where no net needs them, and
       long spare nets that miss slew with no buffer in reach and none that
       may be added.
     - fault
     - Make the metal-only base a change of release 1.3's routed base rather
       than a new placement. Put the repair spares into the fill at the 69
       sites (every one is fill in release 1.3's base) and swap the twins in
       place, so that cells, routes and the map stay as release 1.3 had them.
       If the base is placed again, run the map and a trial repair on it
       first, and give the long spare nets a lane of BUFx4 spares about every
       25 um between the event groups and the discriminator instead of exact
       sites.
     - A trial metal-only ECO on the new base before release. Sign-off
       ``electrical`` and ``frozen`` with ``base_layers`` on the ECO slice.
     - query: repair cells of the ECO slice with their input nets, drivers
       and lengths, and the base's cells at their sites
   * - M2
     - The twins do not survive the base flow. Threshold recovery runs after
       placement (22%), after the tree (24%) and on the routed layout's
       extracted wires (26%). It gives SLVT cells back to LVT, those with the most output
       slack first, while they keep 15 ps. In the base the 38 launching flops
       have 27.8 to 109.4 ps of setup slack at SS (33 of them above the
       median SLVT cell's 49.6 ps), and the five gates 37.7 to 74.3 ps. They
       would go among the first, and a flop's twin would end as
       ``SDFHx1_ASAP7_75t_L``. The plan's Vt section also still says that
       flops are RVT. The plan's list leaves out ``spare_g25_oai21_0``, the
       one spare gate that release 1.3's last stage swapped, and the five
       gates were swapped by the repair of the apply stage, not by the last
       stage.
     - fault
     - Keep the names of ``eco_twins.txt`` out of threshold recovery, and
       state the exception for those flops in the Vt section. Add
       ``spare_g25_oai21_0`` as an SLVT spare, or let the map choose it
       again.
     - A check that every name of ``eco_twins.txt`` is SLVT in the base's
       final DEF, which fails with the present recovery.
     - query: output slack of the 43 cells and of every SLVT cell in the
       base; the swaps from the last stage's log and the DEFs
   * - M3
     - Repair by substitution does not reproduce what release 1.3's repair
       did. The apply stage inserted 44 buffers in 31 nets for slew and then
       25 buffers, and resized 19 cells (11 up, 8 down). It ended with five
       base gates swapped to SLVT. Its masters were BUFx2 (32), BUFx3 (29),
       BUFx4, BUFx6f (5) and an INVx2 and INVx6 pair, while a generic group
       holds only BUFx2 and the new layer BUFx4. The proposals are chains
       whose places depend on one another, so a relay swapped for the
       nearest free spare can land behind its own driver. Undoing the 11
       up-sizes gives back the slack that they bought. Before the last stage
       the routed ECO stood at -59.2 ps, and with no base cell moved repair
       reached only -35.1 ps on global routes. The effect is a repair
       whose estimate does not hold, found only after the route.
     - fault
     - Run the scratch repair with every existing cell untouchable, so that
       no resize is proposed. Substitute in chain order, one proposal at a
       time, each with the spare's own master and its wire, and time again
       after each. Refuse a spare more than about 10 um from the proposal,
       and stop when a proposal has no spare of like drive in reach.
     - The ECO stage with ``ECO_STOP=repair`` (timing after substitution on
       global routes), and the goals ``cells_added`` and ``cells_resized``
       at 0.
     - run logs of the apply stage; the substitution by reasoning
   * - M4
     - The ECO's antenna rounds call the router's antenna repair, which
       inserts diodes. A diode is a new cell, so ``base_layers`` fails, and
       long spare nets of 60 to 120 um are the ones that are rerouted.
       Release 1.3 had no net over the ratio, so this has not been seen.
     - weakness
     - In the metal-only ECO, fix antennas by routing again with a layer
       jump, and stop with an error if a net stays over the ratio. Spare
       diodes in the groups are the other fix.
     - A stop in the ECO stage when a cell is added, and sign-off ``frozen``
       with ``base_layers``.
     - reasoning (apply log: no net over the ratio)
   * - M5
     - The base's utilization leaves room for few generic groups, and the
       plan gives no count. The base uses 63.85% of the core, which leaves
       44.9 um2 below 64.2%. The repair spares and their own ties take 8.9
       um2. The rest is 36 um2, or 7 groups of 4.62 um2 (a group with two
       BUFx4). In run 21 the base's own repair added about 25 um2 beyond the
       spares' 203 um2 (62.0% to 63.8%). One group for each of the five
       units of the logic band is therefore near the upper bound.
     - weakness
     - Give the generic layer a count and its area in the floorplan notes
       (section Spare cells), at most five groups. Take the area from the
       types with the most margin (AOI21 at 7.7, XNOR2, XOR2 and NAND2 at
       4.6) if more is needed.
     - Check-targets utilization on the base with all spares.
     - query: cell, tap and macro area of the base's DEF
   * - M6
     - The top's spare flops join chains that are already the longest. The
       top's chains 64 to 66 hold 827 and 828 flops against at most 233 in
       a slice, and the shift run is as long as the longest chain. The top
       prints its chain lengths when it stitches, so spares spliced in later
       make the shift check fail, as P5 did in the slice. The top ECO's
       ``frozen`` keeps ``netlist`` and ``logic``, with the reason that the
       top does not change, so a later fix on the top's spares must change
       that configuration.
     - weakness
     - Insert the top's spares before the stitch, so that they are ordered
       by place and counted, and put them on the shortest chain of their
       clock. Note in the plan that the top's ``frozen`` keeps change when
       its spares are used.
     - ``make scan-shift`` on the top with spares, and its bad input.
     - query: release 1.3's shift report of the top; the rest by reasoning
   * - M7
     - The plan says that only the wires of nets whose pins changed are
       rerouted. In release 1.3, 592 of 1,076 touched nets lost their wires,
       the global route then rerouted the nets around 92 units of overflow,
       and sign-off counted 1,931 nets rerouted. The retry after a pin
       without access and the clean-up rounds also take wires of untouched
       nets. The slice ECO's ``frozen`` keeps neither ``placement`` nor
       ``base_layers`` today.
     - note
     - State that neighbours may be rerouted. Add ``base_layers`` to the
       slice ECO's ``frozen`` keeps, and name no metal or via layer in
       ``layers``, since each rewired pin takes new pin access.
     - Sign-off ``frozen`` on the ECO slice.
     - run logs of the apply stage and the configuration
   * - M8
     - The hold cell replaces an inverter of each group at the same width
       (0.216 um), but HB1xp67 matches the ``*xp*`` entry of the layout's
       dont-use list. Repair never proposes it, so substitution must map
       hold proposals onto it by itself, and its pin access has not been
       routed in this layout. Release 1.3's patch needed no hold cell.
     - note
     - Map hold proposals onto the group's HB1xp67 explicitly, and route a
       base with them once before the ECO.
     - The base's first detailed route (markers).
     - query: cell sizes; the rest by reasoning

The following were checked and found to hold:

* Repair sites. All 69 sites are fill in release 1.3's base. None lies in a
  macro's halo (the nearest is 1.20 um from a macro) or in the rows of a
  channel-mouth blockage grown by 1.08 um as the ECO holds them, and none
  overlaps a tap (7 abut one).
* Fill. Each threshold has its own fill, which follows its neighbours. In
  release 1.3, 378 base fillers changed, all within 2.2 um along the row of a
  new or swapped cell (beside ``load_slew21492`` the LVT fill became RVT), and
  128,814 stayed as they were. A rewire changes no cell, so the fill that the
  ECO places again equals the base's.
* SLVT share. The base has 8,934 SLVT cells of 34,489 (25.9%). The bound of 28%
  leaves room for 722 more, and the plan adds the 69 repair spares, 43 twins
  and two buffers a generic group.
* Hold at FF with SLVT flops. A twin's QN takes 33.3 ps at FF against 45.1 ps
  for an RVT spare flop, so its paths lose about 12 ps. In the ECO slice the
  twins' worst hold at FF is +12.9 ps (``a4_hole_depth[49]`` to the scan input
  of ``a4_hole_depth[33]``). The worst patch path is ``spare_g9_sdf_1``
  through one spare inverter to ``spare_g10_sdf_1`` at +12.7 ps, with the
  capturing leaf 30 ps later. The base's hold repair, which aims at 10 ps,
  can carry the twins.
* Top chains against slice chains. The slices enter the top as hardened
  blocks, so the top's spares can join only the top's own chains. The
  ``levels`` check asks for the slice's run to pass on the same GDS and RTL,
  which the top's spares do not change.
* Channel mouths for new groups. The spare script keeps the macros grown by
  1.2 um, the placement blockages and the straps' obstructions clear for any
  group that it places, generic ones included. A generic group's flops take
  the clock of one named register of their unit, so in a unit behind clock
  gates they suit only registers of that gate.

The review was made before the first layout of the plan. What became of each
row (runs 23 and 24):

* M1 fixed as the row proposes. The base keeps release 1.3's layout up to its
  last stage and takes the late spares there, in the fill of the routed layout,
  and the patch keeps release 1.3's budget at the taps, so that the map gives
  release 1.3's edit list and the repair spares stand where its repair wants
  buffers. Without the fixed budget the patch changed with the twins and the
  long nets missed slew (runs 23, attempts 3 and 4).
* M2 fixed. The twins are swapped in the last stage, after the SLVT recovery,
  and ``check-targets`` fails if any of them is not SLVT in the final DEF (its
  bad input is a slice without them). ``spare_g25_oai21_0`` keeps its master,
  since a spare's master decides the functions that the patch is mapped onto.
* M3 addressed. Repair runs with every cell untouchable and locked, so it
  proposes no resize, and its proposals go to spares within 40 um. The
  timing after substitution is judged on the routed wires of each round, not
  before routing. A pin that repair leaves over the slew limit gets a spare
  buffer half way. The kept layout meets setup with +16.8 ps in the flow.
* M4 stands as a weakness. A metal-only ECO does not repair antennas, and
  sign-off finds no antenna rule in the kit, so an antenna on a rerouted net
  would not be seen.
* M5 taken. The sparse layer is 8 groups without flops, 23.2 um2 with the
  other late spares, and the base uses 64.0% of its core.
* M6 fixed differently. The top's spares go in after the tree, onto ungated
  leaves and in front of a chain flop of the same leaf, and the stage prints the
  chain lengths that the shift check reads. The top ECO's ``frozen`` still keeps
  ``netlist`` and ``logic``, which a fix on the top's spares must change.
* M7 done. ``base_layers`` is kept and no layer is named. Sign-off's count of
  rerouted nets is given in run 24.
* M8 fixed. Hold proposals and proposed delay cells go to delay cells first,
  and a setup or slew buffer never takes one.

Speed grade 1.10 GHz
--------------------

The 1.10 GHz grade keeps the base revision's RTL and bench and closes 909 ps at
SS with placement, repair and a useful skew on ``a4_rttvar``. The review read
the plan's section on the grade, the fast constraints of both levels against
the 1.05 GHz ones, the useful-skew step, the locked limits and the filter,
bypass and slice RTL. It then queried copies of three layouts. These were the
tree-built slice of the trial with the useful skew (estimated wires, SS and
FF, functional and shift constraints), and release 1.4's finish and final
slices at 909 ps (SS alone, extracted wires). No layout or sign-off was
run. The trial was still routing during the review, so no figure after global
routing was available. The last column says whether each row was shown by a
query or found by reasoning alone.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 26 14 13

   * - #
     - failing case and effect
     - severity
     - fix
     - covered by
     - shown by
   * - F1
     - The fast grade cannot be built as the plan says. There is no
       ``fast-TARGET`` rule, and ``SLICE`` is ``$(BUILD)/slice`` in both
       grades, so ``make GRADE=fast`` in the default folder reruns the
       1.05 GHz stages on the new constraints and replaces that grade's
       layouts. ``SLICE_CLOCK_DELAYS`` is not set by the grade, so a fast tree
       is built without the useful skew (the trial passed it on the command
       line). ``CLOCK_PERIOD_PS`` is set but read nowhere. A fast layout made
       from the Makefile would then miss as the trial without the skew did
       (``a4_rttvar[13]`` 16.5 ps short after global routing).
     - fault
     - Add the ``fast-%`` rule with ``GRADE=fast`` and ``BUILD=$(BUILD)/fast``.
       Set ``SLICE_CLOCK_DELAYS`` to ``u_filter.a4_rttvar* 2`` under
       ``GRADE=fast`` only, so that it enters the tree's stamp.
     - A dry run of ``make fast-cts-slice`` that shows ``build/fast`` and the
       delay, and the tree log's line ``useful skew: 14 registers``.
     - query: ``make -n fast-place-slice`` (no rule) and
       ``make -n GRADE=fast cts-slice`` (``CLOCK_DELAYS=""``)
   * - F2
     - The sign-off configurations ``ldr_slice_fast`` and ``ldr_top_fast``
       do not exist, and each locked limits file needs a configuration of
       its name. The slice's port budgets (0.602 and 0.452 ns) sit in the
       1.05 GHz configuration, and a budget above the constraints' delay
       (559 and 409 ps) fails the ``sdc`` check. Both design files give
       0.952 ns as period and target. The top's slice views and its
       ``levels`` check must come from the fast slice's build and run. The
       bench runs ``+test=workload`` at its default 0.952 ns, while sign-off
       needs the power workload at the constraints' period within 1%. At
       909 ps that is 4.7% apart, so power and drop fail.
     - fault
     - Write both configurations with the fast constraints, budgets of 0.559
       and 0.409 ns, design entries at 0.909 ns, files and views from
       ``build/fast`` and a power workload with ``+period_ns=0.909``. Add
       their rows to ``runs/signoff.csv`` after the first run.
     - ``signoff validate`` on both, then a run with ``--only timing,power``
       on the fast slice.
     - reading the configurations, design files and bench
   * - F3
     - The own checks are not set by the grade. ``scripts/check_targets.py``
       fixes the period at 952 ps, so the slice-to-top arrival bound is
       47.6 ps instead of 45.5 ps. Its ``twins`` group wants the 66 cells of
       ``flow/slice/eco_twins.txt`` in SLVT, named as in release 1.3's
       netlist. The fast base leaves them out, and its synthesis at 909 ps
       names its cells anew. ``check-targets`` therefore fails on the fast
       grade by construction.
     - fault
     - Read the period from the constraints or the limits file, and give the
       twins list by grade.
     - ``check-targets`` on the fast final, and its bad input with a period
       of 952 ps.
     - reading the script
   * - F4
     - The late spares (the SLVT twins, the 69 repair buffers and the delay
       cells) are cells in the base layers. If they wait for the ECN
       revision, the fast base is released without them, and that revision
       at 909 ps can no longer be a metal-only change, which is what the
       plan's spare item means to keep possible. The 1.05 GHz base also gets
       its twins and repair sites by keeping release 1.3's layout up to its
       last stage. A fast base that is synthesized and placed anew has none
       of those cells or sites.
     - fault
     - Map the patch onto a trial of the fast base first, and place the late
       spares that this map asks for before the fast base is released.
       Otherwise state that the ECN revision at 909 ps needs its own base
       layers.
     - A trial metal-only ECO on the fast base, and ``check-targets`` with
       its ``twins`` group.
     - reasoning
   * - F5
     - The plan says that ``a4_rttvar`` feeds only its own update. The
       state-cone check shows something else, namely that its cone (22,385
       bits) reaches no output port. In the RTL, ``a4_rttvar`` also goes
       through ``a4_filter`` to the write data of both filter files, to
       ``written_filter`` (the bypass history) and through the A3 early
       bypass to ``a3_filter``. In the trial's tree-built slice, 84 ends
       start at the delayed registers. These are their own 14 data pins and
       10 scan inputs, 28 write-data pins of the files, 14 ``written_filter``
       and 14 ``a3_filter`` bits, and the scan inputs of 4 flops outside the
       group. The paths outside the group lose the full delay, but the worst
       of them keeps 314.0 ps at SS. Nothing fails now, but the reason given
       for the delay is wrong.
     - weakness
     - Give the true readers and their slack in the plan. After the tree,
       report the worst setup from a delayed group to ends outside it, and
       fail if it is under the repair aim.
     - An ``out of delayed groups`` line in the tree stage's path classes.
     - query: ``find_timing_paths -from a4_rttvar*/CLK`` at SS on the
       trial's tree
   * - F6
     - A change to the ``a4_rttvar`` update cannot be seen by the bench,
       because no output port depends on it. The plan would accept an RTL
       change that is proved equivalent and passes the bench, but the bench
       covers nothing of this path. An RTL change in the A4 loop must keep
       the late bypass at distance 1 (``a3_hit`` picks ``a4_rttvar``), the
       early bypass at distances 2 to 4 (``a4_filter``, ``written_filter``,
       ``held_filter``) and the write-back of ``a4_filter`` at the A4 edge.
       A retimed loop is not combinationally equivalent either.
     - weakness
     - For any RTL change in the loop, prove sequential equivalence of the
       filter words written to the files, and compare ``a4_filter`` per ACK
       against the reference model in a directed run with distances 1 to 5.
     - The equivalence checker on the filter words and bench run
       ``distances`` with a filter-word monitor.
     - reasoning
   * - F7
     - The useful skew serves ``a4_rttvar`` alone, and the other A4 loop ends
       are as short. On release 1.4's final at 909 ps, before any repair,
       ``a4_srtt`` misses by 18.3 ps (``a3_sample[36]`` to ``a4_srtt[15]``)
       against 18.8 ps into ``a4_rttvar``. The A1 registers into the lanes
       miss by 21.4 ps, the ring reads by 26.1 ps and the ECN division into
       ``a2_rest`` by 17.6 ps. The threshold keeps 79.0 ps. ``a4_srtt``
       cannot be delayed, because it feeds the A2 bypass select into
       ``a3_spread`` and the deviation into ``a4_rttvar``. After global
       routing the trial holds 16.5 ps on the ring reads, 17.8 ps into
       ``a4_rttvar`` and 18.3 ps into ``a4_srtt``, just above the repair's
       aim of 15 ps. The plan shows no figure after detailed routing or
       extraction.
     - weakness
     - Decide the grade on the trial's finish and final classes. Name the
       next step for ``a4_srtt`` and the ring reads, for example SLVT on
       their paths within the cap or a placement region for the filter.
     - The trial's finish and final path classes, and sign-off timing on
       the fast slice.
     - query: path classes and worst paths of release 1.4's final at
       909 ps (SS, extracted)
   * - F8
     - The register files have a typical view, timed with a late derate of
       1.10 (218 ps from clock to output, 240 ps as timed, 26% of the
       period). On release 1.4's final at 909 ps each 0.1 of that derate costs
       21.8 ps on the ring reads. The worst is ``u_ring_b0_m0`` into
       ``g_lane[1]`` at -26.1 ps with 1.10, -69.7 ps with 1.30 and -106.7 ps
       with 1.47. The kit's RVT flop is 1.47 times slower at SS than at TT
       (68.9 against 46.9 ps from clock to QN). If the files slow down as the
       cells do, the ring reads take about 80 ps more than timed at either
       grade, against the 16.5 ps that the trial holds on them after global
       routing. Sign-off accepts the 10% derate by its rule.
     - weakness
     - Record this as a known limit of both grades. Report the ring and file
       classes at a derate of 1.47 in the sign-off notes, and ask for an SS
       view of the register file.
     - A path-class run with the file derate at 1.47.
     - query: ``set_timing_derate`` on the files, release 1.4's final at
       909 ps
   * - F9
     - The slice's utilization reaches the upper bound. The trial's tree
       stands at 63.1%. Repair after global routing added 0.7% of design
       area for setup (764 buffers, 8,053 resizes) and 0.4% for hold, which
       brings it to about 63.8% before detailed routing. Release 1.4 rose
       from 63.2% after the tree to 64.0% in the final at 952 ps. The late
       spares of F4 add about 0.18%. The bound is 64.2%.
     - weakness
     - Print utilization with each stage's path classes, and set the late
       spares' area aside before repair.
     - ``check-targets`` group ``outline`` on the fast final.
     - reading the trial's stage logs and figures
   * - F10
     - ``make path-classes`` times any database without a SPEF with ideal
       clocks. The trial without the skew kept ``cts_classes.txt`` from it,
       with -302.3 ps from ``a3_spread[157]`` to ``scan_out[14]`` and
       -106.7 ps in the A4 loop, while the same stage's own timing gave
       +5.2 ps.
     - note
     - Accept only ``placed``, ``finish`` and ``final`` as stages, or time a
       tree-built database with propagated clocks and estimated wires.
     - A run of the target on a tree-built database that must stop.
     - reading the trial's reports

The following were checked and found to hold:

* Behaviour. The useful skew moves no logic, so the cycle behaviour at the
  ports is unchanged once setup and hold are met. What a back-to-back ACK sees
  at distance 1 or 2 is not touched.
* Clock gates, reset and scan. The 14 registers came off three ungated leaves
  (64, 65 and 93). The reset synchronizer's flops, ``written_window`` and
  ``a2_sack_slot`` share them and stay on the leaves. The delay buffers go in
  after the chains are stitched, so the chain order is unchanged. In shift
  mode at FF the scan inputs inside the group keep at least 11.8 ps
  (``a4_rttvar[2]`` into ``a4_rttvar[1]``), and the chain's entries from
  undelayed flops 32.7 to 51.2 ps after the tree's hold repair. No delayed
  register is on a port path, so sign-off's arrival rule for port registers
  does not apply.
* Size of the delay. The delayed pins are clocked 47 to 59 ps after their
  leaves at SS (321.3 to 328.5 ps against 269.1 to 274.5 ps) and 24 to 29 ps
  at FF. The clock slew at these pins is 10.6 to 25.9 ps at SS.
* Hold at FF. Into the delayed registers' data pins the worst hold is
  +60.0 ps. The trial's tree holds +5.0 ps at FF overall, against +5.2 ps
  after release 1.4's tree.
* Event inputs at the top. Release 1.4's top has 77.0 ps on its worst event
  path into a slice (``ack_data[311]`` into ``u_slice3``), so about 34 ps
  remain at 909 ps. The slice's own event class was 24.2 ps in release 1.4
  and 18.1 ps in the trial after global routing, which leaves about 28 ps.
  The top's worst functional path becomes ``scan_out[14]`` from
  ``u_slice0``, with 65.7 ps at 952 ps and about 22.7 ps at 909 ps.
* Drop. Release 1.4's slice drops 0.42% at 128.9 mW (114.2 mW in the files),
  and the top drops 1.57%. If all power scales with the clock (952 over
  909, 4.7%), that gives 0.44% and 1.64%, within 0.5% and 2.5%. The locked
  macro figures stay at the 1.05 GHz values, which understates the files by
  about 2 mW in each slice.
* SLVT. Release 1.4's finish slice, before its last recovery, has 10,586 SLVT
  cells of 34,350 (30.8%). At 952 ps every one of them keeps more than 15 ps,
  and at 909 ps 5,109 do. Reaching 28% needs 968 swaps and 26% needs 1,655,
  so enough candidates remain. The recovery step stops without an error when
  it falls short, and ``check-targets`` is then the only guard. The top has
  9.4%.

The review read the plan before the grade's build rules were written. What
became of each row (run 25):

* F1. ``make fast-TARGET`` builds in ``build/fast`` with ``GRADE=fast``, which
  sets the constraints, the useful skew and the late spares of the grade
  (``flow/fast.mk``). The tree log of run 25 shows ``useful skew: 14 registers
  of u_filter.a4_rttvar*``.
* F2. ``signoff/ldr_slice_fast.toml`` and ``signoff/ldr_top_fast.toml`` give
  0.559 and 0.409 ns budgets and read ``designs/ldr_slice_fast.json`` and
  ``designs/ldr_top_fast.json`` at 0.909 ns. Sign-off adds the first clock's
  ``+period_ns`` to every bench run, so the workload ran at 0.909 ns, and power
  and drop passed (133.0 mW, 0.43% in the slice).
* F3. ``check-targets`` takes the period, the limits and the groups, and the
  fast grade leaves out the twins group.
* F4. Kept as planned and written down: the late ECO spares wait for the fast
  grade's ECN revision, which then needs a fast base that carries them.
* F5. The plan now names the filter word's write-back among the paths out of
  ``a4_rttvar``.
* F6. No RTL changed.
* F7. Every class closed: run 25's final slice holds +11.6 ps in the A4 loop
  and at least +15.8 ps in the others, and sign-off +14.9 ps.
* F8. Open at both grades, as before.
* F9. The final slice stands at 64.0%, inside the band.
* F10. ``make path-classes`` takes placed, finish and final layouts only, the
  routed ones with their SPEF and propagated clocks.
