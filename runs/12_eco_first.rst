ECO revision, first runs on the routed slice
============================================

The ECN-aware revision is built by ``make eco-slice-revision``: the patches in
``eco/`` are applied to a copy of the sources, the copy is synthesized, and
``flow/eco/derive.py`` takes the functional patch from the two netlists. It
simulates both on the same random values at the registers, ports and macro
pins, marks every register whose next state differs (or that is new), and
copies the cone of its D input from the new netlist onto the base netlist,
reusing every base net whose values match. Where a new net first differs from
the old function and then equals an old net, the new cell is spliced into the
old cone instead. ``flow/eco/apply.tcl`` then places the new cells with every
base cell locked, hangs each new flop on an existing clock-tree leaf and in an
existing scan chain (16 chains stay), repairs, routes the touched nets and
writes the layout. The base revision's own repair stage follows on the
extracted wires, then clean-up rounds of the router.

All runs are at four threads. Timing is the flow's own report at SS.

Runs
----

=====================================  ===========  ========  =========  ===========  ==========
run                                    base         patch     cells      setup SS     router
                                                    cells     added      (ps)         violations
=====================================  ===========  ========  =========  ===========  ==========
trial: 8-bit register and one mux      run 08       76        126        +3.4         0
first RTL patch                        run 08       546       826        -57.2        0
bounds as registers, new base          run 11       711       1,159      -174.0       73
+ padding, clean-up, repair stage      run 11       711       run 13     -32.3        30
=====================================  ===========  ========  =========  ===========  ==========

The last row's added cells include the repair stage's, which the flow does
not count; sign-off's frozen check gives them in run 13.

What limits the patch
---------------------

The base revision does not carry the ECN-echo bitmap in slot order. The
revision therefore adds a rotator by ``base_psn[3:0]`` (about 70 cells) and
three 16-bit pipeline registers for the marked slots, masks on ``a3_deep``
and on the 64 bits of ``a4_hole_depth`` for the two bypass cases of the
raise, and a new cone for the stored reordering depth. The halved step adds
the compare against ECN_LIMIT, one cycle ahead of A4, and the choice of the
step and of its two bounds. With 72 new flops that is about 450 cells before
any repair, so the 200 cells that the requirements allow cannot be met by this
patch. A change that stays under 200 cells needs the bitmap in slot order in
the base revision, which is frozen.

The first real patch missed setup by 57 ps. Its worst paths ran from
``u_state.a3_filter_hit`` through the halving choice and an 8-bit subtract into
``raise_floor`` and ``raise_ceiling``, because synthesis shared one subtractor
behind the choice. The bounds of the halved step are now registers beside the
settings in the register port, loaded with the settings that they follow, so
they always equal their difference. That removed the subtract from the path.

The remaining paths end at ``held_step``, ``raise_floor``, ``raise_ceiling``
and ``a4_reorder``. The choice for an ACK that directly follows another ACK of
its path compares the fraction that the ACK ahead is still computing: the
ECN fraction's update (``u_filter.a3_ecn_sample`` through the EWMA's full
adders) is already most of the cycle, and the compare and the two choices come
after it. The new cells were also placed in clusters around their nets, which
left 277 markers in the first route at x 120 to 130 um, y 60 to 70 um. Two
sites of padding on each new cell, up to four clean-up rounds after the patch
and four more after the repair took that to 30 markers.

Open
----

- Setup at SS is -32.3 ps on the halving choice. Keeping the exact compare at
  distance 1 needs that compare inside the A4 loop's budget. The other way is
  a stated exception, where an ACK one cycle behind an ACK of its path compares
  the fraction from before that ACK; that was not taken, because it changes the
  interface that the bench checks.
- 30 router markers remain at the clusters of new cells.
- The disturbance is far above 200 added or resized cells per slice.
- The equivalence proof of this layout's netlist against the patched RTL
  passes (2,046 points, 13 boxes at their pins), as does the own check of the
  outline, pins, macros and supply wiring against the base layout.
