Slice, pin access, channel straps and scan-enable slew
======================================================

Run 06 left the slice with router violations, their LVS shorts and a static
drop over its limit. Three changes, each from a failing line of that run or of
its rerun, took the slice to a passing whole sign-off run
(``signoff run signoff/ldr_slice.toml --record``) on the layout that
``make eco-slice views-slice`` built at four threads from commit 53b1261's flow.

Pin access (commit 6023c56). 52 of the register file's 210 M4 pins end 0.024 um
short of an M4 supply bar in line with them, and M4 needs 0.072 um to a bar of
that width. A via dropped onto such a pin from an M5 track over the macro edge
put its M4 patch within that spacing or onto the bar. Every M5 track within
0.1 um of a macro's pin edge is now blocked over the macro, so the pins are
reached on M4 from the channel.

Channel straps (same commit). The drop peaked at the clock feed buffers at the
die-edge ends of the macro channels, whose rows are shorter than two strap
pitches, so they drew current along 5 um of rail. A strap pair near each end
of every channel's rows feeds them from the M5 pins.

Scan-enable slew (commit 53b1261). With the route clean, ``electrical``
failed::

  fail slew/func/SS: 24 pins over; worst u_filter.a3_spread[196]$_DFF_P_/SE 0.3606 ns (at most 0.32)

Setup repair had rebuffered scan_en's tree with scan_en held low, and the flow
judged slew the same way. The ECO now counts slew misses with scan_en free and
repairs them.

=========================  ==================  ==================
figure                     run 06              this run
=========================  ==================  ==================
router violations          150                 0
LVS shorts                 16                  0
static drop VDD / VSS      1.09% / 0.89%       0.42% / 0.46%
setup, func SS             +3.8 ps             +1.5 ps
hold, FF                   +10.4 ps            +12.0 ps
clk insertion / skew       268 / 31 ps         295 / 28 ps
threshold next-value       +84.7 ps            +97.7 ps
placed cells, SLVT         32,071, 25.9%       32,137, 25.8%
utilization                62.1%               62.1%
power                      128.4 mW            128.6 mW
=========================  ==================  ==================

The verdict is ``SIGNOFF PASS ldr_slice: 27 passed``, with frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. The VSS drop keeps
only 8% of margin, at the two filter macros, each crossed by one strap of
each net. After the first detailed route the router still met 157
violations at the mouths of the ``ring_b0`` and ``ring_b2`` channels, which
one clean-up round cleared; a larger netlist change may need more room there.
