ECO slice after the release fixes (not judged)
==============================================

The release run (run 16) left four faults of the ECO slice with a known cause.
Three were fixed in the flow and the bench after it, and the slice was laid
out again with ``make eco-slice-revision`` on commit 3a57279, at four threads,
in the development build:

- Derivation (3abcab5). The rewired patch of run 16 passed its check on one
  set of random words and differed from the new netlist at ``a4_reorder[3]``
  on the sets of seeds 17 and 23, which sign-off's proofs then found. Every
  patch is now checked on five sets; the rewired one fails on the first and
  the plain copy of the changed cones (665 cells and 72 flops, the same
  count) passes all five::

      the rewired patch leaves 1 endpoints wrong on seed 2, such as
      ('register', 'u_discriminator.a4_reorder[3]', 'D'); the changed cones are copied instead

- Alternatives (c43f41f). The layout may now swap a reused net only for one
  that the same source drives through buffers and inverter pairs (110 of the
  112 nets with alternatives keep theirs).
- Clock tree (c43f41f). Its cells are locked while repair makes room beside
  the cells it sizes.
- Bench (3a57279). The ``depth7`` phase catches the inverted bit 7 of the
  halved depths.

A second confined repair round on the routed wires (1062320) was tried on a
copy of the release's ECO slice first: it took the flow's -12.9 ps to +6.6 ps
at SS, with 6 cells added and 14 resized, and its route closed after one
clean-up round.

What the new layout gave
------------------------

============================  ==============  ==============
figure (flow)                 run 16          run 17
============================  ==============  ==============
cells added after the patch   1,104           1,145
base cells resized            155             0
base cells moved              451             432
markers after the patch       34              166
setup before repair, SS       +12.1 ps        -23.8 ps
slew misses before repair     18              10
threshold next value          +17.9 ps        +7.1 ps
============================  ==============  ==============

The plain copy routes worse than the rewired patch. The first repair round on
the routed wires took setup to -7.3 ps at SS (threshold +5.4 ps, hold +11.3 ps
at FF), but its route left 75 markers after four clean-up rounds (64, 97, 112
and 83 along the way), where run 16 closed after two. The second round then
stopped at once: the round number and the clean-up loop shared one variable,
so the first round had written its list of changed cells under the wrong
name, and make removed the first round's layout with the failed target.
Commit 11b2745 separates the two. Run 17 therefore has no final layout and no
sign-off result, and the pending list keeps the faults of run 16 with these
fixes named beside them.

Still open from this run:

- Base cells moved stay over 400 without a resized base cell: repair shifts
  unchanged neighbours while it makes room for the new cells it sizes.
- The route of the plain copy needs more clean-up than one call of the flow
  gives.
