Mutants, first draw
===================

The sign-off mutant check on the bench of commit b17c6a6.

Its first attempt failed before any mutant: with no mutant on, every run
failed on the RTL as the mutant flow reads it (flattened), with every register
read returning register 0 and every connection lookup returning 0::

  BENCH FAIL: register 0001 reads 00000003, expected 00000002
  BENCH FAIL: edge 869 port 0 path 1: conn 0000000000 fits no table entry

Diagnosis. The register master of the bench is a task, and the simulator runs
a task's non-blocking writes as blocking ones. Its inputs changed at the
register clock edge itself and raced the hub's request flop, which in the
flattened form saw the new request while its address mux still saw the old
one. The RTL was right.

Fix. The master now changes its inputs 100 ps after the edge. All 12 runs pass
on the RTL and on the flattened form.

============  ===============  ===============
level         caught (all)     bar
============  ===============  ===============
ldr_top       20 of 30         26 of 30
ldr_slice     21 of 30         26 of 30
============  ===============  ===============

The survivors were taken up by better tests (commit 0246591).

Better tests (commit 0246591). Each survivor was traced to the output it
changes, and the bench got a directed case for it. The ones left change no
output that a legal input sequence can see: the rttvar update (rttvar feeds
only itself), the ECN sample count (ecn_frac is read only by the reserved ECN
limit of the later revision), the stored reorder depth, the hub's address
capture while the address is held stable, and the send writer's record
registers while no write happens.

============  ===============  ===============  ===============
level         before           after            bar
============  ===============  ===============  ===============
ldr_top       20 of 30, 19/20  27 of 30, 19/20  26 of 30, 14/20
ldr_slice     21 of 30, 19/20  28 of 30, 19/20  26 of 30, 14/20
============  ===============  ===============  ===============
