Mutants after the threshold path and reset bypass changes
=========================================================

The sign-off mutant check on the RTL of commits 17676bb, bb7a325 and a845d91,
with the bench of commit 0246591. Seven mutants survived over the two draws,
and the slice's draw on the current RTL adds one in the new reset bypass. We
traced each one to the outputs of ``ldr_top``. One can be seen by a legal input
and now has a directed case. Six change state that no port and no register
shows. The bypass mutant showed only through a read-data fault of the
unmutated RTL, which is now fixed with a check of its own.

Each survivor was also run by hand. We patched a copy of the RTL (for the
filter and discriminator mutants in all four slices, which covers the single
instance of the draw), ran all 12 runs in Verilator with a monitor, and
compared every output at every edge of both clocks against the unmutated RTL.

The hub's address capture (top draw, 106)
-----------------------------------------

``rtl/ldr_reg_hub.sv:44``, condition of the ``addr_q`` load inverted. The mutant
keeps the old ``addr_q`` at the edge that sees ``reg_req`` rise, and loads
``reg_addr`` at every other edge. The request to a slice (``down_req_q``) rises
one edge later, when the mutant has loaded the address again. So while the
master holds ``reg_addr`` with ``reg_req``, the slice bridge takes the same
address from both designs.

The interface asks for ``reg_addr`` to be stable only while ``reg_req`` is
high. A master that abandons a transfer for ``reg_rst_n`` can change it in the
same step as it lowers ``reg_req``. When ``reg_rst_n`` falls in the cycle that
raises ``reg_req``, the register-domain logic runs on for three more edges,
so the hub still forwards a one-cycle request, and the slice's clock side
carries out the write. The mutant sends it to the address that the master
drives after the abandon.

Fix. The ``reset_reg`` run now ends with a case on each slice: ``reg_rst_n``
falls 0.3 to 4.5 ns after the master raises ``reg_req`` for a THR_INIT write,
the master drives its address and data to 0 as it abandons, and THR_INIT
(either value) and SRTT_GAIN (unchanged) are read back. The unmutated RTL
passes in Verilator and in the four-state simulator. With the mutant::

  BENCH FAIL: register 0000 reads 00000005, expected 00000003
  BENCH FAIL: edge 8916 port 0: request type 2 path 5 psn 43fbc8 bitmap 0001 srtt_log 6, expected ... srtt_log 5

Mutants that no input can show
------------------------------

* Top 0 (``u_slice2``, ``ldr_filter.sv:100``, ``spread_early``), slice 3
  (``ldr_filter.sv:161``, ``a3_rttvar[7]`` stuck at 0) and slice 18, now 19
  (``ldr_filter.sv:206``, ``loop_pick[6]`` inverted in ``rttvar_update``)
  change only ``rttvar``. The chain is ``spread_early`` to ``a3_spread`` to
  ``deviation`` to ``rttvar_choice`` to ``rttvar_update`` to ``rttvar_next``
  to ``a4_rttvar``. From there it goes to bits 29:16 of the filter word
  (written with a full mask) and the write-back history, and then back through
  ``a3_filter.rttvar`` to the ``rttvar`` mux and its own next value. No other
  logic reads that field. The discriminator takes ``thr`` and ``reorder`` from
  the filter word, the early bypass takes ``srtt``, ``min_rtt`` and ``thr``,
  and a request carries only ``srtt_log``. The spec has no register for path
  state.
* Top 27, now 28 (``u_slice0``, ``ldr_filter.sv:61``, ``a2_count[1]`` stuck at
  1) changes only ``ecn_frac``. The chain is ``a2_count`` to ``quotient_a3`` to
  ``ecn_sample`` to ``a3_ecn_sample`` to ``ecn_step`` to ``a4_ecn_frac``, then
  bits 53:46 of the filter word and back to ``ecn_frac``. Only ECN_LIMIT would
  read it, and that register is reserved and reads 0.
* Top 31 (``u_slice0``, ``ldr_slice_pkg.sv:122``, ``earliest_plus_one``) changes
  only the stored reorder depth. The chain is ``earliest_plus_one`` to
  ``depth`` to ``a4_reorder``, then bits 57:54 of the filter word and back
  through ``a3_reorder`` to ``reorder`` and ``a4_reorder``. The threshold raise
  is decided from the hole depths (``a3_deep``, ``a4_hole_depth`` and
  ``a4_over_whole``), not from ``depth``. The current draw no longer picks this
  mutant.
* Slice 97 (``ldr_send_writer.sv:56``, ``take`` stuck at 1 for ``stamp_q``)
  loads ``stamp_q`` in cycles without a record. ``stamp_q`` reaches only
  ``ring_write_data``, and the ring macros take it only with
  ``ring_write_bank``, which is ``valid_q`` decoded. ``valid_q`` is ``take`` at
  the edge before (0 in reset), and at that edge both designs load
  ``stamp_q``. A k-induction proof (SymbiYosys with Yices) of the two writers
  side by side shows every output equal from the first edge on, with
  ``ring_write_data`` compared while a bank is enabled. Compared always, it
  fails at the first step, so the mutant does change the data lines.

* Slice 5 (``ldr_test_mux.sv:13``, pin A of ``u_main_reset.u_core_bypass.u_invert``
  stuck at 0) holds the functional select of the core reset bypass on, so in
  scan mode the core reset is the pin or'ed with the synchronizer output. It
  then asserts three ``clk`` edges after the pin instead of one, and releases
  with the pin as before. In those edges the slice finishes the events and
  register accesses in flight. Its requests go to merge buffers that the
  top's own bypass holds in reset, and all of its flops are reset before the
  pin rises. Window and next-send words are swept again, and a path reopens
  with a fresh filter word. A register write may land and be acknowledged
  before the reset instead of being held, which the interface allows (either
  value). Its one visible difference was the window in which a read returned
  0, which the bridge fix below removed, so no legal input shows it now.

In the hand runs every output matched the unmutated RTL in all 12 runs, while
the mutated state differed in many cycles, so the bench does reach each
change.

===========  ==============================  ===============  ===============
mutant       changed state                   outputs equal    cycles changed
===========  ==============================  ===============  ===============
top 0        ``rttvar`` (slice 2)            12 of 12 runs    82,144
top 28       ``ecn_frac``                    12 of 12 runs    203,523
top 31       stored ``reorder``              12 of 12 runs    54,495
slice 3      ``rttvar``                      12 of 12 runs    20,288
slice 19     ``rttvar``                      12 of 12 runs    138,329
slice 97     ``stamp_q`` between records     12 of 12 runs    2,046
===========  ==============================  ===============  ===============

Results
-------

============  =====================  =====================  ===============
level         before                 after                  bar
============  =====================  =====================  ===============
ldr_top       28 of 30, 19 of 20     28 of 30, 20 of 20     26 of 30, 14/20
ldr_slice     27 of 30, 19 of 20     27 of 30, 19 of 20     26 of 30, 14/20
============  =====================  =====================  ===============

Both columns are draws on the current RTL. The top's draw no longer contains
the ``earliest_plus_one`` mutant, and the ``a2_count`` mutant is numbered 28.
The slice's "before" was not rerun with the old bench. The bench change
touches only the hub, so it cannot move the slice's survivors (3, 5, 19, 97).
Mutant 106 is caught by ``reset_reg``. The bench runs take 7.0 s together in
Verilator, and all 12 pass in the four-state simulator too.

::

  PASS  mutants  93.333 % (at least 85), 28 of 30 caught ... 100 % (at least 70), 20 of 20 caught
  PASS  mutants  90 % (at least 85), 27 of 30 caught ... 95 % (at least 70), 19 of 20 caught

Faults of the unmutated RTL
---------------------------

Two faults came out of the hand runs. Both are fixed, and the bench now checks
each of them.

A read that crosses ``rst_n``. ``ldr_reg_bridge`` cleared ``rdata_hold_q``
with the ``clk`` reset, while the ``reg_clk`` side takes it two edges after the
synchronized acknowledge. A read whose acknowledge was crossing when ``rst_n``
fell completed with 0: with a read of SRTT_GAIN (3) on slice 1 and ``rst_n``
falling k ``clk`` cycles after ``reg_req`` rose, for k = 17 to 27 in the
functional mode and 20 to 30 in scan mode. The interface has the transfer
carried out. Fix: the hold register has no reset, and the interface note says
that such a read returns the value before the reset or the reset value, never
a cleared word. The ``reset_main`` run now reads across an ``rst_n`` fall 10 to
30 cycles into the transfer, on every slice and on a top register, 56 reads in
all. On the old bridge it fails::

  BENCH FAIL: register 4000 reads 00000000 with rst_n falling 18 cycles into the read (acknowledged 0 edges after the rise), expected 00000007 or 00000003
  BENCH FAIL: register 8003 reads 00000000 with rst_n falling 19 cycles into the read (acknowledged -1 edges after the rise), expected 0000018b
  BENCH FAIL: 22 errors

On the fixed RTL both allowed outcomes occur on every slice and on the top
(the reset value up to about 17 cycles, the value before from 18 on).

A write at power-up. From a random start, slice 2's bridge carried out a write
at 13 ns, after ``rst_n`` had released and before the register-domain reset had
reached its request flop. It went to index 0x3FF, which names no register, so
the run passed by chance. No RTL can tell an unknown power-up request from a
real one, so the interface note now asks that at power-up ``rst_n`` stays low
until ``reg_rst_n`` has been low for its minimum length. Every run's power-up
keeps that rule, and ``reset_both`` reads back every setting of every slice and
the top's registers after its random-start power-up, so a stray write would
fail it.

After both changes the draws are unchanged: 28 of 30 and 20 of 20 at the top
(survivors 0 and 28), 27 of 30 and 19 of 20 at the slice (survivors 3, 5, 19
and 97). The 12 runs take about 8 s in Verilator and pass in the four-state
simulator too.
