Top, static drop closed in the grid
===================================

Run 09 failed only ``ir`` on VSS, 2.62% against 2.5% (18.4 mV at
``u_slice2``), with VDD at 2.30%. Each slice draws 128.6 mW, about 184 mA on
each rail, and the ECO will add more, so we aimed at 2.2% or less on both
rails. Two changes to the top's grid took VSS to 1.63% and VDD to 1.41%, each
judged by ``signoff run signoff/ldr_top.toml --only power,ir`` on the layout
that ``make eco-top`` built at four threads.

Where the drop sits
-------------------

The current map (``ir/VSS.current.csv``) shows how the analysis feeds a
slice. It takes the slice as one instance and draws its current at the centre
of each rectangle of its M5 pins. Every pin strap has three: the full strap
and a 0.024 um stub at each end. So the 184 mA leave the top's grid at the
middle and both ends of 32 straps. In run 09 the V5 cut at a middle point
carried up to 5.2 mA, against 0.08 mA for a median V5 cut over the slice.

We rebuilt the node voltages over slice 2 from that map, with the layers'
sheet resistances and the via cut counts of the DEF, and took the
current-weighted mean voltage at each via level. The rebuilt total reads 6 to
7% under the sign-off's figure, so the split is close but not exact (VSS, mV):

=======================================  ======  =======  ======
part                                     run 09  bumps    grid
=======================================  ======  =======  ======
bump to M9, at the V8 cuts               3.2     2.3      1.8
V8                                       0.0     0.0      0.0
M8 and V7                                0.7     0.6      0.5
M7                                       2.6     2.5      1.4
V6                                       0.8     0.8      0.4
M6                                       4.1     4.1      2.2
V5                                       0.8     0.8      0.8
slice M5 pins, from V5 to the draw       5.1     5.2      3.5
total, rebuilt                           17.1    16.2     10.6
total, sign-off                          18.4    17.2     11.4
=======================================  ======  =======  ======

Most of the drop was in the last few microns above each slice: M6, M7, their
cuts and the slice's own pin straps. M8, M9 and their vias added little once
the bumps sat on the straps.

Changes
-------

Bumps (commit bc69b48). The bump lattice sat 0.72 um off the M9 straps, so the
outer strap under each 16 um pad lay half outside it. The lattice now sits on
a VDD strap, which puts every pad of both rails over three whole straps, and
each strap is fed at five points 3 um apart instead of three points 6 um
apart. VSS fell from 2.62% to 2.46% and VDD from 2.30% to 2.18%, with the
layout unchanged.

Grid (commit 0c1c4f9). M6 straps now come every 2.7 um instead of 5.4 um and
M7 straps every 5.4 um instead of 10.8 um, over the whole die. M6 keeps its
0.288 um width, because the kit's wide V5 cut fills only that width. Doubling
M6 also doubles the V5 cuts onto each slice pin. VSS fell to 1.63% and VDD to
1.41%.

=========================  ==============  ==============  ==============
figure                     run 09          bumps           grid
=========================  ==============  ==============  ==============
``--out``                  ldr_top         topir_1         topir_2
VDD drop                   2.30%           2.18%           1.41%
VSS drop                   2.62%           2.46%           1.63%
VSS, worst point           18.4 mV         17.2 mV         11.4 mV
M6 / M7 tracks (GRT)       2.14M / 2.22M                   1.75M / 1.91M
M6 / M7 usage after GRT    6.6% / 3.6%                     7.7% / 4.1%
global route overflow      0                               0
router violations          0                               0
=========================  ==============  ==============  ==============

Both rails against the requirement's 3%, with the slice's own drop from
run 08 added. The share in the slice pins comes from the split above (VDD from
the same split of its own map over slice 2):

=====  =====================  =====================  ==========  ===========
rail   top, run 09            top, now               slice, 08   sum, now
=====  =====================  =====================  ==========  ===========
VDD    2.30% (0.8% in pins)   1.41% (0.6% in pins)   0.42%       1.83%
VSS    2.62% (0.8% in pins)   1.63% (0.5% in pins)   0.46%       2.09%
=====  =====================  =====================  ==========  ===========

With run 09's grid the VSS sum was 3.08%, over the 3% limit as well.

Checks on the new layout
------------------------

``signoff run signoff/ldr_top.toml --only placement,macros,grid,routing,slack,power,ir -j 4``
(``--out topir_final``) passes all seven groups, with the verdict PARTIAL:

=========================  ==================================
figure                     value
=========================  ==================================
setup / hold               +40.5 ps (SS) / +9.9 ps (FF)
router violations          0
wire / vias                196,983 um / 117,618
power                      540.6 mW
static drop VDD / VSS      1.41% (9.9 mV) / 1.63% (11.4 mV)
=========================  ==================================

::

  PASS  ir           2 of 2 items passed, 491 s
  SIGNOFF PARTIAL ldr_top (not signed off): 7 passed; not run: lock, design, ...

``--only drc`` (``--out topir_drc``) passes its three items, on 188 of the
die's 936 windows, and ``--only lvs`` (``--out topir_lvs``) passes its seven.
The project's own ``make check-floorplan`` and
``make flat-timing`` pass. Flat setup at SS, however, is now +0.6 ps against
+3.8 ps in run 09, on a path inside slice 1 (``u_main_reset.second_q`` to
``u_events.ecn_q[2]``, the same path as before). The rebuilt clock tree
reaches the top's flops 7.6 ps later on average at SS (550.5 against
542.9 ps) and the slices' flops 3 to 4 ps later, so the slices' flops sit 19
to 27 ps ahead of the top's. Why a path inside a slice lost 3.2 ps was not
traced. Flat hold is +10.1 ps at FF.

What is not checked
-------------------

Only the groups above ran on the new layout. The whole run, with gatesim,
equiv, clocks, electrical and levels, has not been repeated since run 09, and
drc saw a fifth of the die. The rebuilt
split is our own reading of the current map and is not a sign-off figure.

The analysis draws each slice's current at the centre and end stubs of its
pin straps, not along them as the slice's cells do. The end stubs are the
worst points, about 0.5 um of 0.12 um M5 from the nearest M6 strap. If the
slice's abstract gave each M5 pin strap as pieces one top M6 pitch long, the
draw would spread along the straps, and most of the 3.5 mV now counted in the
pins would go. That change belongs to the slice's flow and was not made.
