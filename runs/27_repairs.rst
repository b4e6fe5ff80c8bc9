RTL repairs: the register handshake across rst_n, the window check at the 2^23 wrap
===================================================================================

Two defects at the ports were mended in the RTL of both revisions, so both
levels and the ECO revision on them were laid out again from RTL. The figures
below are the flow's, from the development build of this run; sign-off's are in
run 28 (release 1.6), which repeats these layouts.

The repairs
-----------

* Register bridge. Its ``clk`` side took the request synchronizer, the busy
  flag and its acknowledge from ``rst_n``. A main reset under a held request
  dropped ``reg_ack`` with ``reg_req`` still high, and after the reset the
  request was seen again, the transfer was done a second time and ``reg_ack``
  rose again with no request pending. The ``clk`` side's state now follows the
  request alone, no access starts while ``rst_n`` is low, and ``reg_ack`` falls
  only after the ``clk`` side has seen ``reg_req`` fall. The port then no longer
  needs ``clk`` to be faster than ``reg_clk``. Only a rise of the ``clk`` side's
  acknowledge under a request is taken, so one left high across ``reg_rst_n``
  is not taken for the next request.
* Window check. At distance 1 the A3 distances are taken against the base
  before the advance of the ACK ahead and saturated to -64..63 before the loop
  takes the advance off. A difference within the advance above -2^23 stayed
  below the window, although the advance carries it to the top of the PSN
  space. A3 now also registers whether each difference lies within 32 above
  -2^23 and its five low bits, and the loop compares those with the advance: a
  five-bit compare beside the loop's subtract.

Tests
-----

The bench (no longer locked) has a handshake monitor in every run and three new
phases, each at the end of a run of the list, since the list holds sign-off's
twelve runs: ``reset_transfer`` in ``reset_main``, ``window_wrap`` in
``distances`` and ``slow_clock`` in ``registers`` (``tb/README.rst``).

=====================  ======================================  ==========================
run                    on release 1.5's RTL                    on the repaired RTL
=====================  ======================================  ==========================
``distances``          FAIL (base and ECO)                     PASS (base and ECO)
``registers``          FAIL (base and ECO)                     PASS (base and ECO)
``reset_main``         FAIL (base and ECO)                     PASS (base and ECO)
the other nine         PASS                                    PASS
=====================  ======================================  ==========================

Lines from the runs on release 1.5's RTL::

    request type 1 path 90 psn 96e519 bitmap 1fff srtt_log 4, expected none
    SEND_OVERRUN_COUNT went from 0 to 0 after path 91, a record moving next-send 007fffff above a window advanced by 1, at distance 1, expected 1
    reg_ack fell with reg_req still high (register 8003)
    SRTT_GAIN of slice 3 reads back 00000007 after a write of 00000007 acknowledged 0.8 ns before rst_n fell
    register 4005 reads 0000000c, expected 00000027

On release 1.5's RTL the slow-clock phase failed only from a ``clk`` period of
about 11 ns (with ``reg_clk`` at 5 ns); a sweep from 2 to 10 ns found no error.
The monitor also fired in the older reads-in-flight sweep of ``reset_main``.
Three checks of the new phases never fail on the old RTL (the outside count of a
wrapped ACK, a cleared read word, read data changing under a held
acknowledge); each was seen to fail on a hand-made mutant of the repaired RTL.
The twelve runs take about 12 s of simulation (base) and 16 s (ECO), against
9.5 s before.

Layout of the base
------------------

Synthesis of the repaired RTL gives 25,902 cells (25,851 before). The slice
closed in the flow at the first layout (setup +8.9 ps), but sign-off's ``lvs``
found three shorts in it (``_18798_`` to ``clknet_0__03888_`` and two between
signal nets), where the router had reported no violation. That layout was not
kept, since the ECO then needed a change of the RTL (below); the layouts after it
pass ``lvs``. The cause of the shorts was not found.

===========================  ======================  =====================
figure (flow, SS)            release 1.5 (run 26)    this run
===========================  ======================  =====================
slice setup WNS              +16.9 ps                +10.6 ps
slice hold WNS, FF           +9.8 ps                 +11.5 ps
threshold next value         +122.0 ps               +116.7 ps
slice SLVT share             26.1%                   26.6%
slice utilization            64.0%                   64.1%
top setup WNS                +65.7 ps                +39.1 ps
top hold WNS, FF             +8.5 ps                 +8.8 ps
===========================  ======================  =====================

The ECO revision on the new base
--------------------------------

The ECO is a hand patch mapped onto the base's spares, so three things that
were tied to release 1.5's netlist had to follow the new one:

* Taps. The hand patch finds each tap in the base netlist by its value, and
  synthesis had merged reorder candidate 13 into the pick, so no base net had
  its value. The candidates now have a ``keep`` in the RTL, as the probe of the
  taps already gave them.
* SLVT twins. The list named synthesized cells of the old netlist (the eco
  stage stopped: no cell ``_35595_``). ``scripts/eco_twin_map.py`` carries each
  to the cell of the same function in the new netlist whose registers within
  six levels ahead and behind agree best: 40 registers kept, 21 cells mapped to
  34 (parallel bits that tie all become twins), and 5 dropped with no match of
  score 1.0 (``_47210_``, ``_47246_``, ``_47443_``, ``_35010_``, ``remap18870``).
* The patch's budget. ``eco/patch_times.txt`` held release 1.3's times by port
  number, and the numbers had moved with the taps (candidate term 7 is gone).

=====================================================  ============  ==============
ECO slice (flow, SS)                                   setup WNS     threshold
=====================================================  ============  ==============
twins carried over, release 1.3's budget renumbered    -215.2 ps     -142.8 ps
the new base's own times as the budget                 -24.5 ps      -19.8 ps
and 180 more twins                                     +10.0 ps      +45.4 ps
=====================================================  ============  ==============

With release 1.3's budget the patch came out slow on the halved raise: the
worst path ran from ``a4_over_whole[12]`` through the hole-depth select in RVT
and 13 spares to ``a4_over_whole[14]``. With the base's own times at the taps
(``flow/eco/tap_timing.tcl`` on this base, now ``eco/patch_times.txt``) the map
took other spares and missed by 24.5 ps. ``make eco-late-cells``
(``flow/eco/late_cells.tcl``) then listed the 181 base cells that are not SLVT
on the worst path into each patch endpoint under 25 ps. The base now carries
180 of them as twins (254 in all): the hold buffer ``hold13893`` was left out,
since the last stage's hold repair set it back to RVT and the target check
found it so. The patch has 488 gates and 72 flops on spares,
its gates a median 7.4 um from their aim; 1,420 nets are routed again, with no
router violation. Hold at FF is +11.4 ps.

Scan record
-----------

``make scan-shift`` failed on the new slice: chain 10 was recorded with 32
flops and holds 201, so the bench expected its output 32 edges in. The link
from ``u_filter.a4_srtt[3]`` to ``a4_srtt[4]`` shares the loop register's
buffered output and passes eight buffers and inverters, where the walkers that
write the record went seven deep. They now go 24 deep; the layout is the same.

What stays open
---------------

* The 69 repair spares stand where release 1.3's repair put its buffers, which
  no longer follows the present placement.
* The twin list rests on a match by registers for 21 cells, and 5 cells of the
  old list have no twin. The 180 added twins cover the paths of this layout
  only.
* The ECO keeps +45.4 ps of the base's +116.7 ps on the threshold's next value
  in the flow.
* ``eco/patch_times.txt`` is this base's, so a later change of the base must
  write it again before the ECO is built.
* The three ``lvs`` shorts of the first layout are not explained.
* Commit ae170f5 carries the retirement of ``check-grade`` from the own checks
  and CI (``flow/signoff.mk``, ``scripts/ci.sh``, ``scripts/checks.mk``) under
  the message of the twin list's commit before it, which an amend of the wrong
  commit gave it.
