Top, first placement
====================

The top's own logic (commit 2e6f09a) placed with the four slices as hardened
blocks, using the views of the first placed slice.

=========================  ===========================
figure                     value
=========================  ===========================
top synthesized cells      5,799 (2,660 flops)
die                        352.458 x 253.800 um (1.39)
channels                   9.99 um
north band                 42.12 um
setup WNS / TNS            +50.3 ps / 0
global placement overflow  0.099
=========================  ===========================

The top is a quarter of its planned 25,000 cells. The merge buffers, the queue
control and the register hub need no more, and nothing was added to reach the
estimate. The plan's size figure is corrected in the README.

Not checked in this run: clock tree, routing, and IR drop with the slices'
currents, since the slice's timing views carry no power.
