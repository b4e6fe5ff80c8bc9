ECN-aware revision of the slice RTL
===================================

``rtl.patch`` turns the frozen base RTL into the ECO revision described in
``doc/interface.rst`` (section "ECO revision"). It applies with ``patch -p1``
from the repository root, and the flow applies it to a copy, so ``rtl/`` stays
the base revision.

Design
------

The patch is shaped for an ECO on the routed base layout. Every change sits at
the D input of a register where the function allows it. The threshold loop
(``a4_thr`` and ``a4_over_whole``) gains one select, fed by compares that start
at registers.

* ECN_LIMIT (0x00A) is a new setting in the register port, reset to 0xFF and
  read back in bits 7:0.
* The ECN-marked slots (``sack & ecn``, rotated into slot order by
  ``base_psn[3:0]`` like the SACK bitmap) are piped from A1 to A3 in
  ``a1_ecn_slot``, ``a2_ecn_slot`` and ``a3_ecn_slot``.
* Early raise: ``a3_deep`` leaves out the marked slots of the event in A2.
* Raise on a bypass hit: ``a4_hole_depth`` gives depth 0, which is never deep,
  to the marked slots of the event behind, the only event that reads it.
* Stored reorder: the reordering candidates in A4 leave out the marked slots
  of ``a3_ecn_slot``, which changes the cone of ``a4_reorder`` only.
* Halved step: the base threshold cone stays as it is (``thr_full`` and
  ``over_full``). Beside it, the halved result is formed from the threshold
  before this ACK (after the bypass choice) with ``THR_STEP >> 1`` and its
  bounds ``half_floor`` and ``half_ceiling``, held beside ``raise_floor`` and
  ``raise_ceiling``. The fraction before this ACK (``a4_ecn_frac`` on a bypass
  hit, else ``a3_ecn_frac``, both registers) is compared with ECN_LIMIT, and
  the raise decision ANDed with the compare selects the halved result last, in
  front of ``a4_thr`` and ``a4_over_whole``.
* Masks at the D inputs: ``a3_deep`` and ``a4_hole_depth`` keep their base
  value as a net (``deep``, ``hole_depth``) and the marked slots are cleared
  behind it.

The nets that keep the base function carry a ``keep`` attribute, so that
synthesis writes them. The derivation of runs 12 to 20 found them in the base
netlist by value; ``flow/eco/derive.py`` now only lends the hand patch below
its netlist reader and word simulator, and make no longer runs its derivation.

Registers
---------

==================================  =====  ==============================
register                            bits   change
==================================  =====  ==============================
``u_reg_port.ecn_limit``            8      new, reset 0xFF
``u_events.a1_ecn_slot``            16     new
``u_state.a2_ecn_slot``             16     new
``u_state.a3_ecn_slot``             16     new
``u_state.a3_deep``                 16     marked slots cleared
``u_discriminator.a4_hole_depth``   64     marked slots of the next event at 0
``u_discriminator.a4_reorder``      4      marked slots left out
``u_discriminator.a4_thr``          6      halved rising step
``u_discriminator.a4_over_whole``   16     the same, as depths
``u_discriminator.half_floor``      8      new, THR_MIN - (THR_STEP >> 1)
``u_discriminator.half_ceiling``    8      new, THR_MAX - (THR_STEP >> 1)
``u_bridge.rdata_hold_q``           8      ECN_LIMIT read back
==================================  =====  ==============================

Hand patch on the spare cells
-----------------------------

The layout's ECO does not resynthesize the slice. ``spare_patch.sv`` writes the
change at nets that the base layout already has, and the flow maps it onto the
base's spare cells (see the floorplan notes, section Spare cells). The taps are
found in the base layout's netlist by query (``flow/eco/hand_patch.py taps``):

* registers by name, at their QN pins (``sack_q``, ``ecn_q``, ``base_psn_q``,
  ``a3_hit``, the thr and ecn_frac fields of ``a3_filter``, ``a4_thr``,
  ``held_*``, ``a4_ecn_frac``, the bridge's ``addr_q`` and ``wdata_q``, and
  ``thr_min``, ``thr_max`` and ``thr_step``);
* the data of the registers that the patch drives, at their D pins
  (``a3_deep``, ``a4_hole_depth``, ``a4_thr``, ``a4_over_whole`` and the
  bridge's ``rdata_hold_q``);
* other nets by their value on random words, against a probe synthesis of the
  base sources (``flow/eco/taps.patch``): the 16 reordering candidates, the two
  raise decisions, the core reset and ``access_valid``.

The masks of the reordering candidates sit in front of the base's own priority
pick, depth sum and select. Each candidate net is taken at the start of its
buffers and inverters, and all its loads move to the masked net. Synthesis can
also read a product term of a candidate in the pick beside the candidate
itself. In the base that is one term of slot 7, so the taps step masks the first
net of the pick's cone that implies a candidate and lies outside the candidate
nets' fan-out, and it stops if a slot has more than one.

Two results have no net in the base. The port's read data never appears as a
net, since synthesis merged it into the bridge's hold multiplexer, so the patch
ORs ECN_LIMIT into the data of ``rdata_hold_q`` when ``access_valid`` and the
address select it. The base reads 0 at 0x00A, so the OR is exact. The full
step's rising result is merged into the threshold's AND-OR, so the halved raise
stands beside the whole base result (``thr_full``, ``over_full``) and selects
last, as the RTL patch does.

Synthesis maps the patch onto the spare group's functions only
(``tools/patch_synth.tcl``), for speed, against the arrival and required times
at the taps that ``flow/eco/tap_timing.tcl`` gave on the base before its twins
for the patch's late paths were added (``eco/patch_times.txt``). The budget is
kept fixed, since with times that follow every change of the base the patch
came out of synthesis and the map anew each time, away from the repair spares.
A change of the base's netlist must write the file again. Each tap is driven as by a
small inverter, and no net takes more than eight loads. The map step
(``hand_patch.py map``) then gives each new register a spare flop of its clock
beside a named base register, and each gate a free spare of its master: first
the last gates, which go to the register or net that they drive, then the rest
in order of estimated slack, at the weighted mean of their neighbours. It checks
the patched netlist against the ECO's synthesized netlist on random words,
endpoint by endpoint, before it writes the edit list, and CI shows that check
failing against the base's own netlist. ``flow/eco/apply.tcl`` reconnects the
spares on the routed base, and the base's repair then works on the patch's nets
and their drivers only.

Metal-only layout
-----------------

The revision shares the base revision's base layers. The layout stages run
with ``ECO_METAL_ONLY = 1`` (the default), and ``flow/eco/substitute.tcl``
turns the repair into rewiring:

* The fill is saved and taken out, so that repair can place what it proposes,
  and every cell of the layout is made untouchable and locked in place, so that
  repair can only propose buffers.
* Each proposed buffer, hold buffer or inverter then gives way to the nearest
  free spare of its function within 40 um (repair buffers, group buffers and
  inverters, the sparse layer's BUFx4, and delay cells for hold only). It takes
  the proposal's nets, and the proposal is deleted. A buffer with no spare in
  reach is taken out again, and a resize is undone.
* The fill goes back exactly where it stood, and only the nets whose pins
  changed lose their wires before the router runs.
* Repair on extracted wires aims 25 ps below the slew limit rather than 10 ps,
  since a proposal moves to a spare up to 40 um away. The last fixes, which swap
  thresholds, are not made.

Sign-off's ``frozen`` check keeps ``base_layers``, and the goals hold cells
added, resized and moved at 0. ``ECO_METAL_ONLY = 0`` gives the flow of release
1.3, which adds and resizes cells within the requirement's bounds.

Bench
-----

``bench.patch`` brings the bench, the reference models and their tests to the
ECO revision, and ``bench_runs.txt`` lists the bench's runs, which
``flow/eco/design_json.py`` writes into the patched design list. The sign-off
bench takes at most 12 runs. We keep the base revision's runs but for the
random seed 13, and the twelfth, ``+test=ecn``, holds every ECN case as a
phase: lanes, limit, ends, bounds, write, distances, depth7 and slots. Each phase
after the first starts with a main reset, so it sees the reset settings, and
``+phase=NAME`` runs one phase alone. A further case goes into this run as a
phase of its own. The patched ``tb/README.rst`` describes the phases.

Every phase but depth7 and slots must fail on the base revision's RTL, which
reads ECN_LIMIT as 0 and ignores its writes. We check that with the patched
bench built on ``rtl/`` in place of the patched copy, one phase at a time.
depth7 checks the depths that a halved rise leaves for the ACK one cycle
behind, at a threshold that the ceiling brings down to 6.0, where the full step
gives the same result, so it passes on the base RTL. We check it instead
against a copy of the patched RTL with bit 7 of those depths inverted, on which
it fails. slots fills a hole of depth 1 one cycle behind a decay to 2.75, once
in each of the 16 slots, and has no ECN marks, so it too passes on the base RTL.
It fails on a copy of the patched RTL with bit 1, 2 or 3 of the hole depth of
any one slot inverted in front of ``a4_hole_depth``.
