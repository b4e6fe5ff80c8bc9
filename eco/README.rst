ECN-aware revision of the slice RTL
===================================

``rtl.patch`` turns the frozen base RTL into the ECO revision described in
``doc/interface.rst`` (section "ECO revision"). It applies with ``patch -p1``
from the repository root, and the flow applies it to a copy, so ``rtl/`` stays
the base revision.

Design
------

The patch is shaped for an ECO on the routed base layout. Every change sits at
the D input of a register where the function allows it, so that the cones of
``a4_thr`` and ``a4_over_whole`` keep their function and the threshold loop
gains no logic.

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
* Halved step: ``held_step``, ``raise_floor`` and ``raise_ceiling`` choose
  between the full and the halved step one cycle ahead, for the event that
  enters A3 at that edge. The choice uses the fraction that this event will
  see in A4: the filter's next value of the event ahead on a bypass hit, else
  its own early value.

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
``u_discriminator.held_step``       6      full or halved step
``u_discriminator.raise_floor``     8      bound moved by that step
``u_discriminator.raise_ceiling``   8      bound moved by that step
``u_bridge.rdata_hold_q``           8      ECN_LIMIT read back
==================================  =====  ==============================
