ECO bench: hole depths of every slot
====================================

The sign-off mutant check of the ECO slice, on the RTL patch of release 1.1
and the bench of commit bf112b0::

    make eco-rtl
    signoff run signoff/ldr_slice.toml -D variant=eco --only lock,design,bench,mutants -j 4 \
        --out build/signoff/bench4

Release 1.1 caught 24 of 30 (run 16). The depth7 phase has since caught the
inverted bit 7 of the halved depths, which left five survivors. One of them
inverts a bit of the hole depth of a single slot in front of
``a4_hole_depth``, which only the ACK one cycle behind reads. The existing
phases fill holes at that distance in a few slots only, and at depths that the
inversion leaves on the same side of the threshold.

Cause and fix
-------------

The new ``slots`` phase of the ``ecn`` run takes an ACK of offsets 0 and 2,
which decays the threshold to 2.75 and leaves a hole of depth 1 at base + 1.
One cycle behind it an ACK of base + 1 reads that depth from the A4 bypass.
R = 1 is not above 2, so the threshold decays to 2.5, and an ACK of base + 8
then replays the holes deeper than 2 (bitmap 0x7). A depth of 3, 5 or 9 would
raise the threshold to 4.75 and give 0x1 instead. Each port runs the case at
all 16 low nibbles of the base, so the hole falls in every slot. The bench
compares each bitmap with the hand-worked value and the model checks the 64
requests exactly.

We checked the phase by hand on a scratch copy of the patched RTL with the bit
inverted in one slot at a time:

=====================  ==========================  ================================
inverted depth bit     ecn run without the phase    slots phase
=====================  ==========================  ================================
bit 0                  not tried                    passes in all 16 slots (1 to 0)
bit 1                  passes in 10 of 16 slots     fails in all 16 slots
bit 2                  passes in 11 of 16 slots     fails in all 16 slots
bit 3                  not tried                    fails in all 16 slots
=====================  ==========================  ================================

The phase passes on the patched RTL and, having no ECN marks, on the base RTL
under the patched bench as well, and alone (``+phase=slots``) it passes in the
four-state simulator. The ``ecn`` run grows from 92,539 to 97,859 edges.

Results
-------

::

    PASS  bench        16 of 16 items passed, 171 s
    FAIL  mutants      2 of 3 items passed, 270 s
            fail pending/all: nothing fails under the pending row ldr_slice_eco:mutants:all: remove the row

==========  ===========  ===========
draw        run 16       this bench
==========  ===========  ===========
all         24 of 30     26 of 30
control     19 of 20     19 of 20
==========  ===========  ===========

Mutant 25 (``ldr_discriminator.sv:419``, the hole depth) fails in the slots
phase on every port at slot 10, and mutant 0 (``over_half[7]``) in depth7.
Both bars are met (86.7 % and 95 %), so the pending row is removed.

Survivors
---------

We ran each of the four on a scratch copy of the patched RTL in all 12 runs,
and every run passed.

* 3 (``a3_rttvar[7]`` stuck at 0 in the filter's bypass choice) and 21
  (``loop_pick[6]`` inverted in the ``rttvar`` update) change ``rttvar`` alone,
  which feeds only its own update.
* 27 (``a3_ecn_slot[15]`` inverted) masks the reordering candidates, whose
  depth goes to the stored ``reorder`` alone. No step reads that field, and the
  threshold rises on ``a3_deep`` and ``a4_hole_depth``, which take their marks
  from ``a2_ecn_slot``.
* 5 (``test_mode`` stuck at 0 at the inverter of the core reset's scan bypass)
  makes the logic behind the ports enter reset three edges after the pin in
  scan mode, and leave it with the pin as before. The main reset clears
  everything that the running logic touches in those edges, and a register
  transfer it takes was in flight as ``rst_n`` fell, where the interface note
  allows either outcome. A scan-mode pulse of three edges or less would skip
  the reset altogether, but the note asks for 8 cycles in every mode.

What was not run
----------------

Only the lock, design, bench and mutants checks ran. Lock has nothing to
compare against on this machine. The gate-level runs, the reduced-lane benches
and coverage were not run on this bench.
