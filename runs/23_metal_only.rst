Metal-only ECO revision on the base revision's base layers
============================================================

Release 1.3's ECO slice changed 113 cells (69 repair buffers, and SLVT twins of
38 launching flops, 5 base gates and one spare gate), so its ECN-aware revision
needed its own base layers. These runs make the revision a metal-only change:
the ECO rewires spares and adds, resizes and moves nothing, fill included. The
base slice takes the spares that such a change needs in its last stage, and the
top takes spares of its own (floorplan notes of both levels, section Spare
cells). The RTL of the base stays frozen at 1f28671.

All runs are development runs in a trial build, at four threads, and every
figure below is the flow's own (SS on extracted wires for setup, FF for hold)
unless it is marked as sign-off's. Release 1.4 (run 24) repeats the last one
from a clean checkout.

Base with late spares
---------------------

The first base placed the new spares after global placement, as the targeted
groups are. The design review (section Metal-only ECO, row M1) then showed that
release 1.3's repair sites are of use only while the patch maps as it did, so
the base now keeps release 1.3's layout up to its last stage and takes the late
spares there, in the fill of the routed layout. Three trials settled the late
stage:

===  ====================================================  ==========  ==========
#    late spares                                           setup SS    hold FF
===  ====================================================  ==========  ==========
b1   as planned, sparse flops on the nearest register's    +2.8 ps     +3.7 ps
     leaf, added after the last repair
b2   ahead of the last repair, flops on the largest leaf   +16.6 ps    +12.8 ps
     near the group
b3   sparse flops on ungated leaves of registers only      +1.9 ps     +12.8 ps
b4   sparse layer without flops (kept)                     +16.9 ps    +9.8 ps
===  ====================================================  ==========  ==========

In b1 the ring read's flops joined a leaf that the tree had built for one
critical register (``a1_ring_select[3]``), whose launch came later. b2 passed
every check of sign-off but ``equiv``, which could not decide six sparse flops
on gated leaves; b3 then moved them to leaves that also drive tree buffers, and
the last repair could not win the setup back. The sparse layer therefore has no
flops, and a later fix takes new state from the targeted groups' 66 free flops.

Metal-only attempts
-------------------

===  ===============================================  =========  ==========  ==========  ========  =========
#    change                                           after      extracted,  final       slew      nets
                                                      edits, GR  before      setup /     pins      rerouted
                                                                 repair      hold FF     over
===  ===============================================  =========  ==========  ==========  ========  =========
1    43 twins, patch budget from the present base     -86.7 ps   -14.4 ps    -17.4 /     4         1,537
                                                                             +12.3 ps
2    fan-out of a patch net at most 4                 -412.4 ps  stopped     stopped on  n/a       n/a
                                                                             global
                                                                             routes
3    66 twins, fan-out 8, delay cells for hold only,  -29.4 ps   -0.9 ps     -1.3 /      71        1,634
     proposals within 15 um                                                  +12.9 ps
4    proposals within 30 um                           -29.4 ps   -3.3 ps     -4.2 /      61        1,770
                                                                             +12.1 ps
5    release 1.3's budget at the taps                 -11.9 ps   +12.0 ps    +11.7 /     60        1,598
                                                                             +12.1 ps
6    fill out for repair, every cell locked           -11.9 ps   +10.4 ps    +16.2 /     1         1,654
                                                                             +12.6 ps
7    slew margin 25 ps on extracted wires             -11.9 ps   +10.4 ps    +16.3 /     1         1,654
                                                                             +12.5 ps
8    proposals within 40 um                           -11.9 ps   +10.4 ps    +16.2 /     1         1,654
                                                                             +12.5 ps
9    a spare buffer half way on a pin left over       -11.9 ps   +10.4 ps    +16.3 /     0         1,654
     the limit                                                               +12.7 ps
10   attempt 9 on the base without sparse flops       -7.8 ps    +13.1 ps    +16.8 /     0         1,496
     (kept)                                                                  +9.2 ps
===  ===============================================  =========  ==========  ==========  ========  =========

Every attempt added, resized and moved no cell. Nets rerouted are the apply
stage's; sign-off counts its own. Attempt 2 was judged on global routes and
stopped: a fan-out of four took 94 more spares (578 gates), some of them 180 um
from their aim, and a proposal went to a spare 151 um away.

* Attempt 1's worst path ran from ``a4_over_whole[1]`` through eight base gates
  and seven spare gates, four of them x1 gates at fan-out 6 and 7 with up to
  136 ps of slew. One slew pin sat on a delay cell that had taken a setup
  buffer's place. Its 23 base cells on paths under 10 ps became twins.
* With the new twins the patch's budget at the taps changed, and synthesis and
  the map gave another patch (attempts 3 and 4). Its long nets from the event
  groups to the discriminator no longer met release 1.3's repair spares, and
  the buffers that repair proposed for them had no spare in reach.
* Attempt 5 keeps release 1.3's budget at the taps (``eco/patch_times.txt``).
  The patch, the map and the edit list are then byte for byte release 1.3's,
  and setup moved from -17.4 to +11.7 ps. Its 60 slew pins came from the fill:
  repair places what it proposes before it judges it, and with the fill in place
  28 proposals found no site, so repair put single buffers where chains were
  needed.
* Attempt 6 takes the fill out for repair and puts it back where it stood. A
  first try moved six base cells beside the proposals, which the restored fill
  then overlapped, so every cell is now locked while repair runs.
* Attempts 7 to 9 deal with one 135 um net from ``spare_g6_buf_0`` to
  ``spare_g21_buf_1``, 26 ps over the slew limit, for which repair proposed
  nothing. A wider slew margin and a wider reach did not change that, so a pin
  that repair leaves over the limit now gets the free spare buffer nearest the
  middle of its net (``spare_s1_buf_1``, 20.9 um from it).

Attempt 10, spares used and their distance from the place that the map or
repair aimed at:

=========  ====  =========  ====  =========================  ====
cell       used  cell       used  cell                       used
=========  ====  =========  ====  =========================  ====
AND2x2     129   NOR2x1     31    SDFHx1                     72
OAI22x1    103   OAI21x1    31    BUFx2 (group)              22
INVx2      93    NAND2x1    10    repair buffers (apply)     47
AOI22x1    33    XOR2x1     10    repair buffers (rounds)    14
AOI21x1    12    XNOR2x1    10
=========  ====  =========  ====  =========================  ====

The patch's gates lie a median of 7.0 um from their aim (49.2 um at most) and
its flops 4.8 um from their base register (57.0 um at most), as in release 1.3.
Repair's proposals went to spares at most 14.0 um away in the apply stage and
33.6 um in the rounds on extracted wires.

==================================  ============  =================
figure                              release 1.3   attempt 10
==================================  ============  =================
cells added                         69            0
cells resized                       44            0
cells moved                         0             0
nets rerouted (apply stage)         1,667         1,496
router markers, apply's first call  572           516
router markers after clean-up       0             0
setup WNS, SS, before (base)        +16.9 ps      +16.9 ps
setup WNS, SS, after                +11.9 ps      +16.8 ps
hold WNS, FF, before (base)         +10.6 ps      +9.8 ps
hold WNS, FF, after                 +9.5 ps       +9.2 ps
threshold slack, base               +100.2 ps     +122.0 ps
threshold slack, ECO                +17.1 ps      +36.2 ps
==================================  ============  =================

The threshold next-value path gains from the twins of the hole depths and of
``a4_over_whole`` in the base. Sign-off's figures are in run 24.

Top
---

The top's 13 groups were first inserted after global placement, before the
tree. The 26 new sinks changed the tree's clustering, hold repair added 1,570
buffers against 910, and flat timing missed hold by 1.1 ps on a path from
``scan_in[66]``. Inserted after the tree, before the repair on global routes,
they leave the tree as it was built. On the trial build the top's flow gives
+62.8 ps of setup at SS and +8.8 ps of hold at FF, and flat timing passes with
+18.36 ps of setup and +8.76 ps of hold (``make flat-timing``); the shift check
passes on all 68 chains.

What was not checked here
-------------------------

* Sign-off ran on the trial build of the base and the ECO; its figures and
  those of both tops are release 1.4's (run 24).
* The first metal-only attempt that used the present base's budget is not kept,
  so the twins that came from its paths were chosen for a patch that the flow
  no longer builds. They stay in the base, since they cost only SLVT share
  (26.1% against 28%).
