Run 29: the register reset's minimum against a slow main clock
==============================================================

The interface note gave ``reg_rst_n`` a minimum of 8 ``reg_clk`` cycles and two
``clk`` cycles. At the slice's own register port that is too short once
``clk`` is slower than about 15 ns. The bridge's ``clk`` side still carries out
the transfer that the reset abandoned, raises its acknowledge, and clears it
only three ``clk`` edges after it sees the request fall. The ``reg_clk`` side
leaves reset before that, its acknowledge synchronizer catches up with the
still-high acknowledge, and the rise is taken for the next request. The next
read returns the abandoned transfer's word, ``reg_ack`` falls with ``reg_req``
still high, and a write so answered is acknowledged but not done.

Fix
---

The minimum is now 8 ``reg_clk`` cycles and four ``clk`` cycles (interface
note, Resets; plan, Clocks and resets; integration notes, Clocks and Resets).
The RTL and the layouts do not change. At the rated clocks four ``clk`` cycles
are 3.8 ns, well inside the 40 ns that ``reg_clk`` sets.

Four rather than three, because the acknowledge falls up to three ``clk`` edges
after the request, and the ``reg_clk`` side sees the end of the pulse up to one
``reg_clk`` cycle later than its start (both pass the same three-flop
synchronizer, each quantized to an edge). With three ``clk`` cycles the margin
at the worst phase is one ``reg_clk`` cycle short. Sweeps at three cycles passed
(seeds 1 to 3 at 20 and 50 ns), so three is not shown to fail. It is reasoned
to lack margin.

Tests
-----

Both benches sweep the fall of ``reg_rst_n`` over every ``reg_clk`` cycle of a
transfer at the stated minimum, and raise the next transfer at the first
``reg_clk`` edge after the release (``tb/README.rst``, section Register reset at
a slow main clock). Results on the RTL of release 1.6, which is the present
RTL:

=============================================================  =========================================
run                                                            result
=============================================================  =========================================
slice, ``+test=reg_reset``, four ``clk`` cycles, clk 20 ns      pass, 192 cases
slice, the same, clk 50 ns                                     pass, 300 cases
slice, the same, clk 10 and 0.952 ns                           pass, 192 cases each
slice, two ``clk`` cycles, clk 20 ns (``reg-reset-slice-bad``)  fail, 21 of 192 cases
slice, two ``clk`` cycles, clk 50 ns                           fail, 72 of 300 cases
slice, three ``clk`` cycles, clk 20 and 50 ns, seeds 1 to 3     pass
slice, ECO revision's sources, four cycles, the four clocks    pass
top, ``reset_reg +seed=8`` and ``slow_reg_reset``, four cycles  pass, 48 cases at 20 ns, 84 at 50 ns
top, ``slow_reg_reset``, two cycles                            pass
top, ``slow_reg_reset``, one cycle                             fail at 50 ns
=============================================================  =========================================

At two cycles and 20 ns the slice's failures fall in cycles 5 to 19 of a
transfer. The sweep logged::

    reg_reset: 192 cases, 3413 transfers, 21 cases failed
    REG_RESET FAIL at clk 20 ns
    reg_reset: 300 cases, 5580 transfers, 72 cases failed
    REG_RESET FAIL at clk 50 ns

One failing case at 20 ns (times in ns): a write of RTTVAR_GAIN rises at
57566.3, ``reg_rst_n`` falls at 57589.5 and rises at 57629.6, a read of
THR_MAX rises at 57631.3, and ``reg_ack`` rises at 57656.4 with SRTT_GAIN's
value and falls at 57661.4 with ``reg_req`` high. The bridge had cleared its
address as it went into reset, so the ``clk`` side carried out the abandoned
request as a read of register 0. The read of THR_MAX was never carried out.
No second acknowledge was seen after the master moved on, which an earlier
probe of the same fault had described.

The top's port passes at two cycles. Its hub stands between the pins and every
bridge, the top's own included, and delays both the abandoned and the next
request; why that is enough at two cycles was not analysed. At one cycle (a
50 ns pulse at 50 ns) reads of top and slice registers after the reset return
the abandoned transfer's data, so the phase does see the fault at the top.

The twelve sign-off runs of both revisions pass (``signoff run --only
design,bench`` on ``ldr_top`` and on ``ldr_slice`` of the ECO revision). The
``reset_reg`` run takes about 0.4 s longer in the simulator.

Not covered
-----------

* The slice's checks for a second acknowledge, an acknowledge with no request,
  changing ``reg_rdata`` under ``reg_ack`` and the time-outs never fired, since
  no fault on hand shows them.
* The sweep runs with ``reg_clk`` at 5.003 ns only, with no traffic, and with
  ``rst_n`` high. Stopped clocks and ``reg_rst_n`` across ``rst_n`` are covered
  by the top's other runs, not by this sweep.
* The slice sweep runs only from the Makefile, since the sign-off bench is the
  top's; sign-off's gate-level runs and mutants see the top's phase.
