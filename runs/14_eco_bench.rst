ECO bench: reset runs back, ECN runs as phases
==============================================

The sign-off mutant check of the ECO slice on the RTL patch of commit d00b203
and the bench of this change::

    signoff run signoff/ldr_slice.toml -D variant=eco --only lock,design,bench,mutants -j 4 \
        --out build/signoff/bench_mutants

Release 1.0 gave the four ECN runs the places of ``reset_main``,
``reset_reg`` and two random seeds, and its check caught 24 of 30. On the
current RTL patch the draw is a new one, and the old bench catches 25 of 30.
Mutant 15 (``ldr_sync.sv:14``, ``u_bridge.u_ack_sync.first_q`` stuck at 1)
acknowledges a transfer before the ``clk`` side has carried it out. Only the
long reset of ``reset_main`` shows it: the write to PROBE_MARGIN that the reset
holds is lost.

Cause and fix
-------------

The ECN runs now form one run, ``+test=ecn``, whose phases (lanes, limit, ends,
bounds and write) each start after a main reset of 8 cycles. That frees three
places, which take ``reset_main``, ``reset_reg`` and the random seed 12. Every
ECN check is kept as it was, and every phase fails on the base revision's RTL
(``+phase=NAME`` on the patched bench built on ``rtl/``)::

    phase lanes:   BENCH FAIL: port 0 path 0: replay bitmap 0001 after the late ACK, expected 000d
    phase limit:   BENCH FAIL: port 0 path 102: replay bitmap 0001 after the late ACK, expected 0005
    phase ends:    BENCH FAIL: port 0 path 144: replay bitmap 0001 after the late ACK, expected 0005
    phase bounds:  BENCH FAIL: port 0 path 1: replay bitmap 0003 after a halved rise near THR_MAX, expected 0002
    phase write:   BENCH FAIL: register 200a reads 00000000, expected 0000003a

Two checks were added. The bounds phase raises the threshold by the halved
step against THR_MAX at the reset settings, once clamped (11.25 to 12.0) and
once not (10.75 to 11.75), and against a THR_MIN of 4.0 written between the
ACKs. It fails with ``half_ceiling`` one above or four below its value and
with ``half_floor`` taken from the full step. ``reset_main`` now also
requires the ready outputs to rise at least two edges earlier after a release
in scan mode than in functional use (130 against 133 edges). It fails with the
core reset's scan bypass tied off.

Results
-------

==========  ======================  ======================  ================
draw        release 1.0             old bench, current RTL  this bench
==========  ======================  ======================  ================
all         24 of 30                25 of 30                26 of 30
control     19 of 20                19 of 20                19 of 20
==========  ======================  ======================  ================

::

    PASS  bench        16 of 16 items passed, 141 s
    FAIL  mutants      2 of 3 items passed, 241 s
            fail pending/all: nothing fails under the pending row ldr_slice_eco:mutants:all: remove the row

Both bars are met (26 of 30, 14 of 20), so the pending row is removed. The 12
runs take 6.0 s together in Verilator. The ``ecn`` and ``reset_main`` runs also
pass in the four-state simulator.

Survivors
---------

Each survivor was run by hand: mutants 5, 24 and 97 were applied together in
all four slices of a copy of the RTL, and a monitor compared every output at
every edge of both clocks against the unmutated RTL in all 12 runs. The
outputs matched in 11 runs. In ``reset_main`` one read differed, from mutant 5.

* 3 and 19 (``rttvar``) are the mutants of the same numbers in "Mutants after
  the threshold path and reset bypass changes". ``rttvar`` feeds only its own
  update.
* 24 (``ldr_state_bypass.sv:171``, ``a3_ecn_slot[15]`` inverted) changes only
  the stored reordering depth. ``a3_ecn_slot`` masks the reordering candidates
  in A4, whose depth goes to ``a4_reorder`` alone, and that field of the filter
  word is read back only to hold itself. The interface note sets ``reorder``
  in step 7 but reads it in no step. The threshold of step 8 takes this ACK's
  depth, which the RTL forms from ``a3_deep`` and ``a4_hole_depth`` with
  ``a2_ecn_slot``, and the lanes phase checks that on every lane. No port can
  show the mutant.
* 97 (``ldr_send_writer.sv:56``, ``stamp_q`` loaded in every cycle) changes
  the ring macros' write data only while their write enable is low, as the
  same record shows.
* 5 (``ldr_test_mux.sv:13``, the core reset's scan bypass) makes the slice's
  logic enter reset three edges after the pin in scan mode, and leave it with
  the pin as before. In ``reset_main`` a read of SRTT_GAIN (7) in flight as
  ``rst_n`` fell in scan mode returned 7, acknowledged during the reset, where
  the RTL held it and returned the reset value 3 after the reset. The
  interface note allows both, since the bench cannot tell when the ``clk``
  side took the transfer. Telling them apart needs a bound on the register
  path's latency, which the note does not give.

What was not run
----------------

Only the lock, design, bench, mutants and coverage checks ran. Coverage stays
at 100% of lines (473) and branches (277). The gate-level runs and the
reduced-lane benches were not run on this bench.
