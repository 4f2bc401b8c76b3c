..
   ----------------------------------------------------------------------------
   ci_placement.rst  Flow through placement and its checks
   ----------------------------------------------------------------------------

==================================
Run record: flow through placement
==================================

1. Run
======

The committed RTL (``N_TAPS = 24``) was taken from a clean build folder
through synthesis, floorplan, scan replacement, power grid and global
placement (``make ci-flow``), then through repair and detailed placement
(``make place``). The flow runs on 8 threads.

2. Floorplan and placement
==========================

The floorplan figures below are those of the flow's logs and of the CI check.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,128.8 x 1,421.3 um (1.50:1)
   * - Scan flops
     - 7,671, with 8 flops left plain (dividers, first synchronizer stages)
   * - Utilization at global placement
     - 52.10% (target 52.0 +- 0.5)
   * - Utilization after repair and detailed placement
     - 53%
   * - Global placement overflow
     - 0.099
   * - Repair before detailed placement
     - 4,212 buffers inserted, 233 cells resized

Every check of the CI floorplan script passes: macro orientation, spacing,
halos and pin strips, port sides and layers, routing layers, a via on every
SRAM supply bar, the power grid of VDD and VSS, and no timing path between
aclk and clk_div2 or clk_div4. Both modes pass the constraint check, with no
unconstrained endpoint and no query that matches nothing.

3. Timing after placement
=========================

Timing is taken at the slow corner with ideal clocks, 5% derates, 3% setup
uncertainty and the scan flops in place. Hold is taken at the fast corner
before the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
     - Setup TNS (ns)
     - Worst hold slack (ns)
   * - clk
     - 0.560
     - 0
     - -0.177
   * - clk_div2
     - 1.904
     - 0
     - -0.275
   * - clk_div4
     - 4.882
     - 0
     - -0.205
   * - aclk
     - 4.906
     - 0
     - 0.145

4. Run times
============

From a clean build folder, ``make ci-flow`` took 57 s and the equivalence
check of its netlist against the RTL (``make equivalence``) about 30 s, which
passed. The whole layout part of CI (``make ci-layout``, which adds the two
checks on their bad inputs and the early sign-off run) took 2 min 27 s.
``make place`` then took 12 s. Two runs from a clean folder gave the same
slacks.

5. Not checked
==============

The hold slacks are before the clock tree and carry no meaning yet. The
early sign-off run on the placed DEF passes the lock, constrained and
exceptions checks. Its sdc check fails until the sign-off configuration
gives port entries for the shift mode and drivers for the clock and reset
ports. Routing, the clock tree and IR drop were not run.
