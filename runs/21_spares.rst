Spare cells in the base slice, and the ECO as a hand patch on them
==================================================================

Release 1.2 changed 1,258 cells in the ECO slice against the 200 that the
requirements allow. Run 20 showed why no ECO that builds its logic from new
cells can meet that: the change needs 72 flops and some 480 gates at nets of
the base. The base slice now carries spare cells (floorplan notes, section
Spare cells), and the ECO is a hand patch mapped onto them (``eco/README.rst``,
section Hand patch on the spare cells). The RTL of the base stays frozen at
1f28671, and release 1.2 stays buildable from its commit.

These are development runs in the working build, at four threads. The figures
of the kept layout (attempt 4) are those of ``build/signoff/ldr_slice`` and
``build/signoff/ldr_slice_eco`` of this run; release 1.3 (run 22) repeats them
from a clean checkout.

Base slice with spares
----------------------

The groups enter the placement stage after global placement. The first base
with spares failed sign-off's ``electrical`` check on 324 spare input pins: one
tie held each group's 60 gate inputs and its net reached 0.78 ns of slew
against 0.32 ns. A tie now takes at most 14 inputs. A stale name clash (a tie
cell and its net both named ``spare_g0_tie_d``) had stopped sign-off's netlist
reader; the nets are now ``spare_gN_low_*``. The design review then found that
the groups of the macro band were spread along whole rows (P1) and that the
shift check read chain lengths from before the splice (P5). Both are fixed.

The kept base (46 groups) passes every sign-off check but ``record``, whose
figures this run writes into ``runs/signoff.csv``::

    SIGNOFF FAIL ldr_slice (not signed off): 28 passed; failed: record
        fail cell_area_um2: 4357.6, recorded as 4117.3 (within 82.3)
        fail wire_length_um: 2.5181e+05, recorded as 2.4396e+05 (within 4.88e+03)

``equiv``, ``rtl``, ``gatesim`` and ``structure`` take the unused spares as
they stand, so no pending row with a ``tool:`` reason was needed. Every own
check of the base passes: flat timing, targets, scan shift through all 68
chains (the slice's 16 now 196 to 227 flops long), the four-state run, both
equivalence proofs and the floorplan check.

=============================  ==============  ====================
figure                         release 1.2     with spares (run 21)
=============================  ==============  ====================
spare groups, cells, flops     none            46, 1,748, 138
spare area                     none            203.2 um2
placed cells                   31,963          34,489
utilization (60.1 to 64.2%)    62.0%           63.8%
setup WNS, SS, sign-off        +24.8 ps        +20.5 ps
hold WNS, FF, sign-off         +16.0 ps        +10.4 ps
threshold slack, flow          +95.7 ps        +100.2 ps
power, workload at TT          128.6 mW        128.9 mW
wire length                    243,959 um      251,814 um
first detailed route           0 markers       0 markers
=============================  ==============  ====================

ECO on the spares
-----------------

The patch (``eco/spare_patch.sv``) is 484 gates and 72 flops as synthesis
maps it onto the spare functions. Every new register is a spare flop and every
gate a spare gate, so the patch itself adds and resizes nothing. The map's check
found every endpoint of the patched netlist equal to the ECO's synthesized
netlist on five sets of random words, and sign-off's ``equiv`` and ``rtl``
proved it. Four attempts led to the layout that is kept.

===  =========================================  ============  =========  =========
#    change                                     setup (flow)  added +    moved
                                                              resized
===  =========================================  ============  =========  =========
1    40 groups over whole units, gates mapped   -560 ps on    428 + n/a  stopped
     by count of fixed neighbours                global routes           on global
                                                                         routes
2    constraints from the base's timing at      -784 ps on    435 + n/a  stopped
     the taps, gates mapped by slack            global routes
3    groups at the units' boundary registers,   -17.1 ps      172 + 69   78
     only row segments beside a centre, fan-out
     at most 8, three mapping rounds with wires
4    46 groups by demand (threshold and hole    0.0 ps        69 + 32    0
     depths apart), last gates mapped first at
     their registers
4m   attempt 4, last fixes aimed at 10 ps of    +11.9 ps      69 + 44    0
     margin
===  =========================================  ============  =========  =========

Attempts 1 and 2 were judged on global routes and stopped. In attempt 1 the
rotator's selects sat 60 to 120 um from their loads, and ``base_psn_q[1]``
drove 62 fF with 992 ps of slew. The bridge's read OR, mapped late and 40 um
off, took 110 ps of a path that the base met with 210 ps to spare. Attempt 3
routed with the halved raise spread over nine groups, three of them outside the
discriminator. Attempt 4 met setup, by 0.0 ps in the flow and +9.8 ps at
sign-off, with 101 cells changed. Its last fixes then aimed at 10 ps of margin
rather than 0 (attempt 4m, kept): 11 more launching flops and one gate took
SLVT twins. A fifth trial kept each patch gate that reads
a base net with less than 150 ps of slack beside that net's driver: 85 cells
changed, but setup ended at -0.2 ps, so it was not taken.

Attempt 4 (and 4m, whose patch is the same), spares used and their distance from the place that the mapping
aimed at:

=========  ====  =========  ====  =========  ====
cell       used  cell       used  cell       used
=========  ====  =========  ====  =========  ====
AND2x2     129   NOR2x1     31    NAND2x1    10
OAI22x1    103   OAI21x1    31    XOR2x1     10
INVx2      93    BUFx2      22    XNOR2x1    10
AOI22x1    33    AOI21x1    12    SDFHx1     72
=========  ====  =========  ====  =========  ====

Gates lie a median of 7.0 um from their aim (17.9 um at the 90th percentile,
49.2 um at most), the 60 gates of least slack 4.8 um (17.0 um at most). Flops
lie a median of 4.8 um from the base register beside which they were chosen,
57.0 um at most.

==================================  ============  ============
figure                              base          ECO
==================================  ============  ============
spares used                         none          556 (484 gates, 72 flops)
cells added (repair)                              69 (44 slew, 25 setup buffers)
cells resized                                     44 (38 launching flops, 1 gate to SLVT)
cells moved                                       0
eco_cells_changed (at most 200)                   113
nets rerouted (sign-off)                          1,931
router markers, first call                        661
router markers after clean-up                     0
setup WNS, SS, flow                 +16.9 ps      +11.9 ps
setup WNS, SS, sign-off             +20.5 ps      +20.0 ps
hold WNS, SS / FF, flow             +38.0 / 10.6  +31.9 / 9.5 ps
hold WNS, FF, sign-off              +10.4 ps      +11.9 ps
threshold slack, flow               +100.2 ps     +17.1 ps
utilization                         63.8%         63.9%
==================================  ============  ============

Attempt 4's sign-off passed every check but ``goals`` and ``record``::

    FAIL  goals        5 of 6 items passed
        fail pending/eco_cells_changed: nothing fails under the pending row
              ldr_slice_eco:goals:eco_cells_changed: remove the row
    SIGNOFF FAIL ldr_slice_eco (not signed off): 28 passed; failed: goals, record

``eco_cells_changed`` was 101 against 200, so the pending rows of release 1.2
are removed. Attempt 4m then passed every check but ``record``, whose figures
this run writes into ``runs/signoff.csv``::

    SIGNOFF FAIL ldr_slice_eco (not signed off): 29 passed; failed: record
        fail eco_cells_changed: 113, recorded as 101 (within 2.02)
        fail eco_cells_resized: 44, recorded as 32 (within 0.64)

``frozen`` passes on ports, pins, pin order, outline and clock tree with no
``except``: the ECO's flops are spares that the tree already reaches. Mutants
catch 26 of 30 and 19 of 20. Every own check of the ECO passes, the equivalence
proof among them once its copy of the netlist names each used spare flop after
the register that it holds (``EQUIVALENT (exit 0), 2,046 points compared``).
The ECO top's timing equals its base top's (+25.9 ps setup, +7.1 ps hold at
FF); its power and drop checks in this run found no slice report, since the
slice's run was still going, and release 1.3 runs them in order.

What limits the margin
----------------------

The late paths are the base's own: the threshold's full result and the stored
reordering depth, each behind one or two spare gates. Before the last fixes the
routed ECO missed by 59.2 ps on ``a4_over_whole[2]``, where ``a3_filter``'s
thr field fed both the base's cone and the patch's value select and its QN
net had grown to 9.3 fF. The last fixes bypass five buffers and give 38
launching flops and one gate their SLVT twins, which ends at +11.9 ps in the
flow and +20.0 ps at sign-off. The threshold path keeps 17.1 ps in the flow,
against the 100.2 ps that the base had on the paths that the patch touches.
That margin is not kept.
