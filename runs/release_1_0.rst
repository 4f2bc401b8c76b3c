..
   ----------------------------------------------------------------------------
   release_1_0.rst  Release run of the closed layout
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.0
=====================================

1. Runs
=======

The release was built twice from an empty build folder on 8 threads. The
first run, in the working copy at commit ea63aa9, gave the layout with the
port registers and decap on the final RTL and wrote the sign-off's figures
to ``runs/signoff.csv`` (``make signoff SIGNOFF_FLAGS=--record``). The
release run then took a clean checkout of commit e805021 with an empty
build folder through ``make signoff RUN=release_1_0`` and ``make handoff``.
It rebuilt the same layout (DEF sha256 f88999db260e), the hand-off views equal
to the committed ones, and every figure of the README. The flow took about
2 minutes to the final layout, the hand-off views about 4, and the
whole sign-off about 29, most of it the kit's DRC with its extra rules.

2. Result
=========

The whole sign-off ends in SIGNOFF OPEN, with the mutant score as its only
open item::

    OPEN  mutants      1 of 2 items passed, 514 s
    SIGNOFF OPEN manakin_sqm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The record check found every main figure within 2% of those that the first
run wrote. Every project check of ``make signoff`` passed: the clock table, the scan
shift through all eight chains, the reset X check on the RTL and final
netlist, the divider phase test, the sampling order test and its failing
case, the floorplan check of the final layout, the TopMetal2 check, the
four-state bench, the hand-off views and their failing cases.

.. list-table:: Sign-off figures against the first whole sign-off
   :header-rows: 1

   * - Figure
     - First whole sign-off (eb723e5)
     - Release 1.0
   * - Setup slack, worst (ns)
     - +1.524
     - +1.885
   * - Hold slack, worst (ns)
     - +0.129
     - +0.121
   * - Die area (um2)
     - 3,097,022
     - 3,091,204
   * - Synthesized cells
     - 33,566
     - 33,658
   * - Placed standard cells
     - 43,877
     - 43,566
   * - Decap cells
     - 0
     - 29,120
   * - Power (mW)
     - 32.77
     - 33.65
   * - Static IR drop, VDD
     - 0.07%
     - 0.10%
   * - Wire length (m)
     - 2.25
     - 2.25
   * - Alarm latency, largest run (clk_div4 cycles)
     - 272
     - 271

3. Worst paths
==============

``runs/reports/worst_paths.rst`` gives the excerpts (``make worst-paths``).
What limits each is given below.

* clk setup (+1.885 ns): the correlator tap's 24-bit accumulator, from the
  restart register through the add and the restart select into the top
  accumulator bit, in one clk cycle: about 6 ns of register and logic delay.
* clk_div4 setup (+2.047 ns): from a lockup latch of chain 5, which opens
  on the falling edge of clk, into the scan data pin of a clk_div4 register
  of the mask agent. The path is timed in the functional mode because the
  scan data pin has its own setup arc; it has half a clk cycle and the
  divided clock's uncertainty of 1.02 ns.
* clk_div2 setup (+3.491 ns): a holding-bank register of a tap on the
  gated clk branch into the correlator's holding word on clk_div2, a
  crossing with one clk cycle.
* aclk setup (+4.631 ns): the register file's acknowledge on clk into the
  AXI slave's write data on aclk, through the fanout tree of that flag.
* Recovery (+2.598 ns): the clk reset synchronizer's output, spread by a
  buffer chain to every clk register that it clears.
* Shift mode setup (+3.597 ns): rst_n into the first stage of the clk
  reset synchronizer, against scan_clk's 10 ns input delay.
* Hold in both modes (+0.121 ns): a tap's accumulator bit into its holding
  register, a direct connection with no logic. Hold repair stops at its
  margin of 0.1 ns, and every endpoint lies above it.

4. Size
=======

The placed standard cells by the step that added them (``make
cell-breakdown``) are:

.. list-table::
   :header-rows: 1

   * - Step
     - Instances
   * - Synthesized logic, after the flow strips synthesis buffers
     - 33,061
   * - Clock trees
     - 1,322
   * - Hold repair
     - 3,003
   * - Slew and load repair
     - 3,697
   * - Fanout repair
     - 987
   * - Timing repair
     - 1,324
   * - Port buffers
     - 159
   * - Scan (lockup latches, output gates, enable root)
     - 13
   * - Total standard cells
     - 43,566

The layout also holds 29,120 decap cells and 71,937 fill cells. Hold repair
is the largest addition, from the 0.1 ns margin that the flow keeps on every
endpoint for the SRAMs' hold at the fast corner.

5. Not checked
==============

Metal density is not part of the sign-off run. ``make handoff-density``
measured it for the integration notes. The IR drop is fed from every
TopMetal1 pin of the block. The run was not repeated with ``--release``,
whose bars fail on the open mutant score.
