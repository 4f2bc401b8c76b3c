..
   ----------------------------------------------------------------------------
   first_signoff.rst  First whole sign-off run of the routed block
   ----------------------------------------------------------------------------

=====================================
Run record: first whole sign-off
=====================================

1. Run
======

The final layout of ``make final`` (RTL at commit eb723e5, N_TAPS = 24)
was judged by the whole sign-off, ``signoff run signoff/manakin_sqm.toml``,
in both modes at the slow, typical and fast corners, on 12 cores. The run took
10.4 minutes. The kit's extra DRC rules were left out
(``[decks] extra_rules = false``), and density was not checked.

2. Failures and fixes
=====================

A first run ended in SIGNOFF FAIL on three checks::

    FAIL  structure  fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
                     s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0], ...
    FAIL  crossings  fail synchroniser/u_clkrst.core_ready*: matches no crossing that an earlier entry has not taken
    FAIL  rtl        fail registers: 111 of 7738 registers' next states differ from the RTL:
                     u_metric.check_count[0], ... and 106 more

The interface ignores address bits 1 and 0 and the protection bits, so those
inputs are listed as unread with that reason. clk and aclk are related clocks,
so the core-ready flag crosses between them on a timed path and the
synchronizer entry matched nothing. It was removed; the flag's synchronizer
is judged under the reset entry, since rst_n also clears it. Every register
that the rtl check found different lies in the metric engine, whose pipeline
control synthesis rebuilds from invariants of its reachable states. The
project's equivalence check proves the netlist equal to the RTL, and the
gate-level runs of the testbench pass, so the engine is listed under
``[[retimed]]``. Its outputs then rest partly on 20,000 random cycles, as
the check's note says. That reading of the cause was wrong: the run record of
the rtl check (Run record: rtl check of the netlist, section 2) traces the
difference to the pairing of a one-bit array's elements, and the entry has
since been removed.

3. Result
=========

The second run ended in SIGNOFF OPEN, with only the mutant score open::

    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN manakin_sqm (not signed off): 28 passed; open: mutants

The main figures are shown below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +1.524 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.129 ns (func and shift, fast)
   * - Placed cells, cell area
     - 43,877, 836,614 um2
   * - Utilization
     - 55.4%
   * - Signal wire
     - 2.25 m on Metal2 to Metal5
   * - Router, DRC and LVS markers
     - 0, 0, 0
   * - Static IR drop
     - 0.07% (0.87 mV)
   * - Power on the workload run
     - 32.8 mW
   * - Coverage, lines and branches
     - 99.6%, 99.3%

The clock table of the project (``make clock-table``, on the sign-off's
extraction at each corner) is kept in ``runs/reports/clock_table.rst``. At
the slow corner with 5% derates, clk reaches its sinks at 2.137 to 2.604 ns
against 2.7 ns, clk_div2 at 2.090 to 2.531 ns and clk_div4 at 2.069 to
2.453 ns against 3.2 ns. The widest skew within a domain is 0.467 ns (clk)
and the widest crossing skew 0.396 ns (clk_div4 to clk), both against
0.6 ns.

4. Not checked
==============

A separate run of the drc check alone with the kit's extra rules, on the same
GDS, passed in 26.7 minutes::

    PASS  drc          3 of 3 items passed, 1598 s
          note: density was not checked

The configuration runs the extra rules from then on. A third whole run with
that configuration, on the same layout, took 28.6 minutes and ended the same
way, with the figures within 2% of ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1709 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN manakin_sqm (not signed off): 29 passed; open: mutants The IR drop is fed from
every TopMetal1 strap of the block, so it is the block's own share only.
Density was not checked.
