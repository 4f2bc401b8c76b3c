=====================================
Manakin-SQM release notes
=====================================

1 Block
=======

Manakin-SQM is the signal quality monitor of a navigation-satellite payload
ASIC. It correlates the payload's transmitted baseband against a delayed
replica of the code at 24 complex taps, transforms 512-sample snapshots into
an averaged power spectrum, and raises a registered alarm when the chip shape
or the spectrum leaves the masks that software loads over AXI4-Lite. Release
1.0 is one flat hardened block, ``manakin_sqm``, in IHP SG13G2 at 117.6 MHz
(8.500 ns), with eight SRAM macros, four synchronous clocks (clk, clk_div2,
clk_div4, aclk) and a scan shift mode on scan_clk.

Sections 2 to 6 describe release 1.0, whose figures come from its release
run, ``make signoff`` and ``make handoff`` on a clean checkout of commit
e805021 with an empty build folder (run record "Release 1.0"). That release
was not signed off: its sign-off ended in SIGNOFF OPEN, with the mutant
score as its only open item (section 5). Release 1.1 (section 7) changes
tests and documents only, keeps the same layout and every figure of
sections 2 and 3, and is signed off. Release 1.2 (section 8) lowers the
power and the cell count on a new layout and is signed off. Release 1.3
(section 9) adds the alarm mask and log as an ECO on the release 1.2
layout; its figures are given there and in the README. Releases 1.4 to 1.6
(sections 10 to 12) add the 143.22 MHz grade and two derivatives, release
1.7 (section 13) fixes ``HOLD`` on the single-port derivative as an ECO, and
release 1.8 (section 14) mends five faults in every level and lays every
level out afresh.

2 Deliverables
==============

The hand-off views are listed below. The text views are committed in
``views/``, and the sign-off compares them with a fresh build. The others are
built by ``make handoff`` in ``build/handoff``. The integration notes
(Manakin-SQM integration notes) describe them.

.. table:: Hand-off views

   ========================================  ===========================================  =========
   View                                      Content                                      Committed
   ========================================  ===========================================  =========
   ``manakin_sqm.gds``                       Layout, SRAMs merged                         no
   ``manakin_sqm.v``                         Final netlist                                no
   ``manakin_sqm_CORNER.spef``               Parasitics at each corner                    no
   ``manakin_sqm.lef``                       Abstract with pins, supplies, antenna data   yes
   ``manakin_sqm_MODE_CORNER.sdc``           Constraints of func and shift, per corner    yes
   ``manakin_sqm_MODE_CORNER.lib``           Timing views of func and shift, per corner   yes
   ========================================  ===========================================  =========

Two further deliverables are the table of insertion delay and skew of every
clock and crossing at both corners, from the routed database (``make
clock-table``, committed as ``runs/reports/clock_table.rst``), and the RTL
simulation of the dividers leaving reset in the phase that the constraints
assume (``make divider-phase``).

3 Measured targets
==================

The table gives each target of the specification against the release run.

.. list-table:: Targets of the release run
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Clock period, clk
     - 8.500 ns
     - setup slack +1.885 ns (slow corner, 5% derates)
   * - Hold, every mode and corner
     - 0 ns, 50 ps uncertainty
     - +0.121 ns (fast corner)
   * - Insertion delay clk
     - 2.7 ns
     - 2.55 ns (slow, derated)
   * - Insertion delay clk_div2, clk_div4
     - 3.2 ns
     - 2.52 ns, 2.46 ns
   * - Skew within a domain
     - 0.6 ns
     - 0.51 ns
   * - Skew on every crossing
     - 0.6 ns
     - 0.33 ns
   * - Port budgets of the sample tap, alarm and AXI4-Lite
     - as specified
     - met in both modes at every corner
   * - Outline
     - 1.5:1, die at most 3,100,000 um2
     - core 2,128.32 x 1,417.50 um, die 3,091,204 um2
   * - Starting utilization
     - 52%
     - 52.1%
   * - Tap and alarm registers at their pins
     - beside the pin
     - longest wire 24.3 um (bound 60 um)
   * - Static IR drop per rail
     - 3%
     - 0.10%
   * - Power
     - -
     - 33.7 mW, typical corner, workload run
   * - Snapshot throughput
     - 5,120 clk_div2 cycles
     - 4,657
   * - Alarm latency
     - 600 clk_div4 cycles
     - 271
   * - Size
     - about 31,000 instances, ceiling 62,000 cells
     - 33,658 synthesized, 43,566 placed
   * - DRC and LVS
     - no marker
     - clean, main and extra rules
   * - Scan shift
     - 8 chains
     - 8 chains of 958 or 959 flops

4 Verification
==============

The testbench has twelve runs, written from the specification and checked
against the bit-accurate model. All pass on the RTL in both simulators, and
on the synthesized and final netlists from three random starts and from all
ones. Coverage is 100% of lines and branches, with three unreachable arms excluded with their reasons. The equivalence of the final netlist to the
synthesized one and the register-by-register check against the RTL pass;
81 registers that load from products rest on 20,000 random cycles there. The
project's own tests also pass: scan shift through all eight chains of the
final netlist, the reset X check on the RTL, synthesized and final netlists,
the divider phase test, the sampling order test at shared clock edges, the
floorplan and constraint checks, and the TopMetal2 check, each also seen to
fail on a bad input.

5 Open items and misses
=======================

The open items stand in ``signoff/pending``.

* The mutant score over all modules is 25 of 30 caught, against 26 (18 of 20
  in control logic, against 14). The survivors are a retry path of the
  averaging-bank reader that the restart rule leaves unreachable, the scan
  clock input of the clk_div4 clock mux, for which the specification defines
  no function in shift mode, a work register that every tap job loads before
  use, a busy term that the FFT's busy term covers, and the holding-bank
  clock gate, whose inverted clock captures the same value in zero-delay
  simulation. Up to three reasoned tests were tried on each, at the ports,
  and none caught them.

6 Known weaknesses
==================

* The block has no metal fill and is below the kit's density minimums on
  every metal layer and on Activ. The chip must fill over it.
* The static IR drop is fed from every TopMetal1 pin of the block, so it is
  the block's own share only.
* The hand-off SDC files name inner pins of the divided clocks and are read
  with the netlist. The Liberty views come from the layout tool's timer and
  extraction, about 1% from the sign-off's figures.
* A scan capture cycle (scan_mode 1, scan_en 0) is not constrained.
* The gate-level runs simulate the cells without delay, so only the RTL runs
  show silicon's sampling order at shared clock edges.
* The placed size is 43,566 instances against the plan's estimate of about
  31,000, within the specification's ceiling of 62,000 cells.

7 Release 1.1
=============

Release 1.1 is built from commit 4e0e686. Its release run, ``make signoff``
on a clean checkout with an empty build folder (run record "Release 1.1"),
rebuilt the layout of release 1.0 byte for byte (DEF sha256 f88999db260e),
and the hand-off views equal the committed ones. The whole sign-off ends in
SIGNOFF PASS, with 31 checks passed and an empty pending list, and
``signoff run --release`` on the same build also ends in SIGNOFF PASS.

The RTL, the constraints and the flow are unchanged. The changes are listed
below.

.. list-table:: Changes in release 1.1
   :header-rows: 1

   * - Area
     - Change
   * - Specification
     - Capture mode (``scan_mode`` 1, ``scan_en`` 0) is defined: every domain on the rising edge of scan_clk, entry from reset and exit into reset with every clock stopped, the ports in that mode, the ready edge and the transfer latencies (Manakin-SQM interface specification, section 6).
   * - Specification
     - The AXI response fields are defined in every cycle, outside a beat too.
   * - Testbench
     - The ``divider_phase`` run enters capture mode, checks the readies and the exact latency of register and window transfers through both memory agents, and leaves into reset. A response-field check runs in every aclk cycle of every run, with a read of ID ahead of every refused read.
   * - Verification
     - Differential simulations of the FFT's twiddle issue and of the holding-bank gate survivors, the sampling orders of the RTL and the netlists, and the new mutant results.
   * - Tools notes
     - The synthesis warnings on the divider flops and the reset release, with their readers and causes.
   * - Register check
     - The register check of sign-off proves every register of the block except 81 that load from products (the FFT's butterfly product and write data, the metric engine's mask ratios, the averager's power read), which rest on 64 random runs of 20,000 cycles in the release run. On a loaded machine up to 26 more rest on random cycles. Its record gives the registers of each run.

The mutant score is now 27 of 30 over all modules (bar 26) and 19 of 20 in
control logic (bar 14), which closes the only open item of release 1.0. The
survivors are peak_work_mag's reset, the averager's busy term, the
holding-bank gate of tap 6 with its clock inverted and, in the control draw,
the FFT's twiddle issue, each with the tests tried in the verification
document, section 4.1.

The weaknesses of section 6 stand, apart from the capture cycle, which is
now specified and tested at the ports but still not timed. Two more are
known. The mutant check's instrumented design samples at shared clock edges
in the netlists' order, not in silicon's, and the capture-mode test runs one
sequence, on an idle slave only.

8 Release 1.2
=============

Release 1.2 is built from commit 2e6de80. Its release run, ``make signoff``
on a clean checkout with an empty build folder (run record "Release 1.2"),
built a new layout (DEF sha256 9cf89d34486c), and the hand-off views equal
the committed ones. The whole sign-off ends in SIGNOFF PASS, with 31 checks
passed and an empty pending list (the record check is not compared in the
run that writes the record), and ``signoff run --release`` on the same build
ends in SIGNOFF PASS with 32. Each release can be rebuilt from a clean
checkout of its commit with ``make signoff``, as shown below.

.. table:: Commits of the releases

   =======  =======  ===================  ==================
   Release  Commit   Layout (DEF sha256)  Sign-off
   =======  =======  ===================  ==================
   1.0      e805021  f88999db260e         SIGNOFF OPEN
   1.1      4e0e686  f88999db260e         SIGNOFF PASS
   1.2      2e6de80  9cf89d34486c         SIGNOFF PASS
   =======  =======  ===================  ==================

The release keeps the function, the outline, the locked limits and the
testbench, which is now locked with its cases. The two goals of the release
are met, as shown below, and every other target is met as at release 1.1.

.. table:: Goals of release 1.2

   ======================  ========  ===========  ===========
   Figure                  Goal      Release 1.1  Release 1.2
   ======================  ========  ===========  ===========
   Power, workload run     29.0 mW   33.65 mW     27.06 mW
   Placed standard cells   40,000    43,566       39,687
   ======================  ========  ===========  ===========

The changes are listed below.

.. list-table:: Changes in release 1.2
   :header-rows: 1

   * - Area
     - Change
   * - RTL, correlator
     - One sample register is shared by all taps in place of the per-tap addend registers, and the replica chip line runs one flop longer, so every tap inverts the same sample with the same chip as before. The loop is one 24-bit add with carry in after the conditional inversion.
   * - RTL, metric engine
     - Clock gates stop clk_div4 to the CORDIC stages, the bin pair and levels, and the tap job's word while no work is in flight. Assertions check that no gated register has a new value waiting behind a shut gate.
   * - Specification
     - The shared stage and its alignment (section 2.3), the clock gates and their enables (2.8), gated registers in capture mode (4.4), the clock tree settings (8) and the goals (10). The interface specification's section 6 covers gated registers in capture mode.
   * - Flow
     - Hold margin at the SRAM inputs only, buffer trees of eight for the scan enable and the resets, setup repair by sizing and pin swaps, clk leaf buffers sized for their load, trees built for a 75 ps slew and window targets capped at 2.55 ns, and an alarm pin clear of its row's end.
   * - Synthesis
     - High effort, for 710 fewer cells (tools notes).
   * - Sign-off configuration
     - Goals on ``power_mw`` and ``placed_cells``, and two deliberate faults of the clock gates that the bench must fail.
   * - Hand-off views
     - Rebuilt from the new layout, with new clock latencies (integration notes, section 3.2). The check of the views holds the writer's fall tables of clk to 6% of the registers' latencies, against 5% before.
   * - Records
     - Power by group and unit (``make power-groups``), the layout tool's estimate of a stage (``make power-estimate``), and the run record "Power and area of release 1.2".

The mutant score is 27 of 30 over all modules and 19 of 20 in control logic,
with the survivors of release 1.1. The weaknesses of sections 6 and 7
stand. One more is known: the locked testbench does not notice the tap
job's words arriving one place late, which only the gate assertion catches.

9 Release 1.3
=============

Release 1.3 is built from commit 2f9a669, and its design starts from that
of release 1.2 (commit 2e6de80), which stays frozen. Its release run,
``make signoff`` on a clean checkout with an empty build folder (run record
"Release 1.3"), rebuilt the release 1.2 layout byte for byte (DEF sha256
9cf89d34486c) and signed it off again, then made the ECO's layout (DEF
sha256 2dd2215f4676) from its routed database and signed that off with the
ECO configuration. Both whole sign-offs end in SIGNOFF PASS, with 31 and 32
checks passed and empty pending lists (the record check is not compared in
the run that writes the record), and ``signoff run --release`` on the ECO's
build ends in SIGNOFF PASS with 33.

.. table:: Commits of the releases

   =======  =======  ===================  ==================
   Release  Commit   Layout (DEF sha256)  Sign-off
   =======  =======  ===================  ==================
   1.0      e805021  f88999db260e         SIGNOFF OPEN
   1.1      4e0e686  f88999db260e         SIGNOFF PASS
   1.2      2e6de80  9cf89d34486c         SIGNOFF PASS
   1.3      2f9a669  2dd2215f4676         SIGNOFF PASS
   =======  =======  ===================  ==================

The function gains two registers beside CTRL, ALARM_MASK at 0x0040 and
ALARM_LOG at 0x0044, and the ID reads 0x53514D02. Software that reads the ID
can tell the releases apart, since release 1.2 answers SLVERR at both new
offsets. Every other register, window, port, figure and timing of the
function is that of release 1.2. The goals of the ECO are met, as shown
below.

.. table:: Goals of release 1.3

   ======================  ========  ===========  ===========
   Figure                  Goal      Release 1.2  Release 1.3
   ======================  ========  ===========  ===========
   Power, workload run     29.0 mW   27.06 mW     27.09 mW
   Placed standard cells   40,000    39,687       39,721
   Cells of 1.2 moved      0         -            0
   ======================  ========  ===========  ===========

The changes are listed below.

.. list-table:: Changes in release 1.3
   :header-rows: 1

   * - Area
     - Change
   * - RTL (``eco/rtl.patch``)
     - ALARM_MASK and ALARM_LOG in the register file, the masked alarm terms, the log's set and clear, their decode, read data and response, and ID version 2.
   * - Layout (``eco/change_list.tcl``, ``eco/apply.tcl``)
     - 4 scan flops and 31 gates in free sites where fill and decap gave way, the alarm's next-state gate removed, no cell moved, 74 nets routed again. The new flops are on four clk leaves with room and in chains 0 to 3, which now hold 888 flops.
   * - Specification
     - The alarm (section 2.9) and the register map (interface specification, section 3), with the new registers marked as added in release 1.3.
   * - Model, cases, testbench
     - Patches in ``eco/`` applied to the copy. New cases in the runs ``alarm_tap``, ``alarm_spec``, ``meeting`` and ``reset_axi``; the moved expectations are listed in the verification document, section 7.2.
   * - Sign-off configurations
     - ``signoff/manakin_sqm_eco.toml`` includes the locked limits of level ``manakin_sqm_eco``, freezes the release 1.2 layout with its exceptions, and has the goals above and four faults. ``make signoff`` signs off both configurations.
   * - Hand-off views
     - Written from the ECO's database into ``views/eco/``. The check of the views holds every clock tree path table to the rise tolerance on both edges, with the cause of the writer's late fall found (review S-1).
   * - Records
     - Every record names the commit that its run started from (review S-2). Run record "Release 1.3", clock table ``runs/reports/clock_table_eco.rst``.

The mutant score of the copy is 27 of 30 over all modules and 19 of 20 in
control logic, with the survivors of release 1.2. The copy's testbench also
catches the tap job's words one place late, which release 1.2 listed as a
weakness, and a clear of ALARM_LOG that wins over a set, under an assumption
listed in the verification document (section 7.6).

10 Release 1.4
==============

Release 1.4 is built from commit 368936c. It adds the 143.22 MHz
speed grade (level ``manakin_sqm_143``, clk 6.982 ns) of the release 1.3
function for the same slot of the chip, and keeps releases 1.2 and 1.3 as
they were. Its release run, ``make signoff`` on a clean checkout with an
empty build folder (run record "Release 1.4"), rebuilt the release 1.2 and
1.3 layouts byte for byte and signed them off again (SIGNOFF PASS with 31
and 32 checks), then built the grade's layout (DEF sha256 224192ae15d6) and
signed it off (SIGNOFF PASS with 31 checks, every goal met). One project
check of the grade, the floorplan check, stopped at a DEF that only the CI
target writes; commit cfae40e makes the target build it, and the check then
passed on the same build folder. ``signoff run --release`` on the grade's
configuration, on the same build with its own output folder, ends in
SIGNOFF PASS with 32 checks.

.. table:: Commits of the releases

   =======  ==============  ===================  ==================
   Release  Commit          Layout (DEF sha256)  Sign-off
   =======  ==============  ===================  ==================
   1.0      e805021         f88999db260e         SIGNOFF OPEN
   1.1      4e0e686         f88999db260e         SIGNOFF PASS
   1.2      2e6de80         9cf89d34486c         SIGNOFF PASS
   1.3      2f9a669         2dd2215f4676         SIGNOFF PASS
   1.4      368936c         224192ae15d6         SIGNOFF PASS
   1.5      cdb1bef         4b098c8538b2         SIGNOFF PASS
   =======  ==============  ===================  ==================

Release 1.4's row is the 143.22 MHz grade; the 117.6 MHz grade of release
1.4 is the release 1.3 layout, rebuilt byte for byte. Release 1.5's row is
the compact derivative (section 11). The function, the
register map and the ID (0x53514D02) are those of release 1.3 on both
grades, so software takes the grade from the payload's configuration and
loads the masks of that grade: the correlation shape and the spectrum bins
scale with the sample rate (specification, section 11.3). The goals of the
grade are met, as shown below.

.. table:: Goals of the 143.22 MHz grade

   ======================  ========  ===========  ===========
   Figure                  Goal      Release 1.3  Grade
   ======================  ========  ===========  ===========
   Power, workload run     35.3 mW   27.09 mW     32.93 mW
   Placed standard cells   42,000    39,721       39,695
   Starting utilization    52 +-0.5  51.9%        51.89%
   ======================  ========  ===========  ===========

The changes are listed below.

.. list-table:: Changes in release 1.4
   :header-rows: 1

   * - Area
     - Change
   * - Constraints
     - ``constraints/func_143.sdc``: the functional mode at the grade's periods, setup uncertainty written as 3% of each period. Shift mode unchanged.
   * - Sources
     - The grade's copy (``grade/series``) is the release 1.3 copy with its own ``design.json``; no RTL change. The accumulate loop, which failed by 0.102 ns when the release 1.3 layout was timed at the grade's periods, met with synthesis at those periods (+2,613 um2).
   * - Layout
     - The release flow with ``flow/config_143.mk``: the same outline, macros, grid and settings, the pins fixed at release 1.3's before the pin placer (``flow/slot_pins.tcl``), the trees built again for the grade to the same window.
   * - Sign-off configuration
     - ``signoff/manakin_sqm_143.toml`` includes the grade's locked limits, keeps release 1.3's ports, pins, pin order and outline, and has the goals above. ``make signoff`` signs off all three configurations; ``make ci`` adds the grade's flow through global placement.
   * - Own checks
     - Clock slew at every pin of the clock network (``make clock-slew``) and every endpoint with the port paths (``make grade-endpoints``) join the grade's checks, with the clock table, scan shift, reset X check, floorplan, hand-off and TopMetal2 checks.
   * - Hand-off views
     - ``views/143/``: LEF, Liberty of both modes at three corners and SDC of both modes, for the grade.
   * - Documents
     - Specification section 11 (the grades) and section 8 (clock slew limit), integration notes section 13 and density of every released layout (section 9), review table G-1 to G-4, T-1, T-2, run records "Release 1.3 layout timed at the grade's periods", "Release 1.4, the 143.22 MHz grade" and "Release 1.4".

11 Release 1.5
==============

Release 1.5 is built from commit cdb1bef. It adds the compact derivative
(level ``manakin_sqm_compact``) of the 117.6 MHz function for a smaller,
square slot of a second chip, and keeps releases 1.2, 1.3 and 1.4 as they
were. Its release run, ``make signoff`` on a clean checkout with an empty
build folder (run record "Release 1.5"), rebuilt the release 1.2, 1.3 and 1.4 layouts byte for byte and signed them
off again (SIGNOFF PASS with 31, 32 and 31 checks), then built the
derivative's layout (DEF sha256 4b098c8538b2) and signed it off (SIGNOFF
PASS with 31 checks, every goal met), with every project check passing.
``signoff run --release`` on the derivative's configuration, on the same
build with its own output folder, ends in SIGNOFF PASS with 32 checks.

The derivative's function, register map and ID (0x53514D02) are those of
release 1.3, at the same periods, so software and masks are those of the
117.6 MHz grade. Its goals are met, as shown below.

.. table:: Goals of the compact derivative

   ======================  ==========  ===========  ===========
   Figure                  Goal        Release 1.3  Derivative
   ======================  ==========  ===========  ===========
   Power, workload run     29.0 mW     27.09 mW     26.91 mW
   Placed standard cells   40,000      39,721       39,567
   Starting utilization    65 +- 0.5   51.9%        64.99%
   Die area                2,480,000   3,091,204    2,469,706
   ======================  ==========  ===========  ===========

The changes are listed below.

.. list-table:: Changes in release 1.5
   :header-rows: 1

   * - Area
     - Change
   * - Sources
     - The derivative's copy (``compact/series``) is the release 1.3 copy with its own ``design.json``; no RTL change. Its synthesis at 8.5 ns is release 1.3's netlist byte for byte.
   * - Layout
     - ``flow/config_compact.mk``: a square core of 3,233 sites by 410 rows, the macros in two corners, a south row and an east column (``flow/compact/macros.tcl``), the release grid on the new outline, 0.5 nF of decoupling, and trees built for the derivative to the release window. The release layouts read the same scripts, whose outline and decoupling total now come from the flow settings with the release values as defaults; the release run rebuilt them byte for byte.
   * - Sign-off configuration
     - ``signoff/manakin_sqm_compact.toml`` includes the derivative's locked limits, keeps release 1.3's ports, and has the goals above. ``make signoff`` signs off all four configurations; ``make ci`` adds the derivative's flow through global placement.
   * - Own checks
     - The floorplan check holds the derivative's utilization and aspect ratio and every side's pin window (at least 200 um), and reports the density of the rows. ``make compact-first-tree`` reports the first tree at both corners, ``make tree-levels`` compares the estimated and extracted slew and arrival of every tree level, and ``make release-endpoints`` times every endpoint of the release 1.2 and 1.3 layouts with both cell libraries.
   * - Hand-off views
     - ``views/compact/``: LEF, Liberty of both modes at three corners and SDC of both modes, for the derivative.
   * - Documents
     - Specification section 12 (the derivative), integration notes sections 14 (the derivative) and 15 (cell library revisions), density of the derivative (section 9), review table C-1 to C-3 and T-3 to T-5, run records "Release 1.5, the compact derivative" and "Release 1.5", and the grade's closure table with each class's figures.


12 Release 1.6
==============

Release 1.6 is built from commit fed3532. It adds the derivative with
single-port capture banks (level ``manakin_sqm_1p``) of the 117.6 MHz
function in a 1.5:1 slot 9.1% smaller than release 1.3's, and keeps
releases 1.2, 1.3, 1.4 and 1.5 as they were. Its release run, ``make
signoff`` on a clean checkout with an empty build folder (run record
"Release 1.6"), rebuilt the release 1.2, 1.3, 1.4 and 1.5 layouts byte for
byte and signed them off again (SIGNOFF PASS with 31, 32, 31 and 31
checks), then built the derivative's layout (DEF sha256 cdc730118920) and
signed it off (SIGNOFF PASS with 31 checks, every goal met), with every
project check passing. ``signoff run --release`` on the derivative's
configuration, on the same build with its own output folder, ends in
SIGNOFF PASS with 32 checks.

The derivative's function, register map and ID (0x53514D02) are those of
release 1.3, at the same periods, so software and masks are those of the
117.6 MHz grade. The capture banks are single-port 512x32 SRAMs, each behind
a port unit that reads at the clk edge between two clk_div2 edges and holds
its word across the next shared edge (specification, section 13.2). The
read keeps its four clk cycles, so SNAP_CYCLES and LATENCY are release
1.3's. Its goals are met, as shown below.

.. table:: Goals of the single-port derivative

   ======================  ==========  ===========  ===========
   Figure                  Goal        Release 1.3  Derivative
   ======================  ==========  ===========  ===========
   Power, workload run     29.0 mW     27.09 mW     26.74 mW
   Placed standard cells   40,000      39,721       39,423
   Starting utilization    52 +- 0.5   51.9%        52.03%
   Die area                2,840,000   3,091,204    2,810,798
   ======================  ==========  ===========  ===========

The changes are listed below.

.. list-table:: Changes in release 1.6
   :header-rows: 1

   * - Area
     - Change
   * - Sources
     - The derivative's copy (``1p/series``) is the release 1.3 copy with its own ``design.json`` and the capture port patch (``1p/rtl.patch``): the two capture banks on the single-port wrapper, a port unit for each (``sqm_cap_port``) with the mid-edge read, the word register, write priority and the conflict assertion, and the divider's phase bit brought out. The frozen ``rtl/`` is unchanged. The change adds 236 cells at synthesis.
   * - Layout
     - ``flow/config_1p.mk``: a core of 4,230 sites by 357 rows at 52.03% starting utilization, the release macro rows, the word registers placed at the banks' output pins (``flow/1p/post_global_place.tcl``), the release trees with a buffer before each bank's clock pin (``flow/1p/clock_balance.tcl``), the release grid on the new outline and 1 nF of decoupling.
   * - Sign-off configuration
     - ``signoff/manakin_sqm_1p.toml`` includes the derivative's locked limits, keeps release 1.3's ports, and has the goals above. ``make signoff`` signs off all five configurations; ``make ci`` adds the derivative's function checks with mutants, its port tests and its flow through global placement.
   * - Own checks
     - Capture port tests (``make 1p-port-order``, ``1p-port-order-fails``, ``1p-port-conflict-fails``, ``1p-port-word-fails``, ``1p-port-modes``), the derivative's floorplan check and failing case, its first tree at both corners and its tree levels. The endpoint script now runs in sign-off's own timer and equals sign-off's slacks (review T-6), and the tree level report names the net, load, layers and cause of every level over 15% (review T-7).
   * - Hand-off views
     - ``views/1p/``: LEF, Liberty of both modes at three corners and SDC of both modes, for the derivative.
   * - Documents
     - Specification section 13 (the derivative), integration notes section 16 (slot, pins, views, latencies and memory set) and the corrected endpoint figures (section 15), density of the derivative (section 9), verification section 10, review table M-1 to M-3, T-6 and T-7, run records "Release 1.6, the single-port derivative" and "Release 1.6".


13 Release 1.7
==============

Release 1.7 is built from commit 55d609c. It commits ``HOLD`` at its first
sample on the single-port derivative (level ``manakin_sqm_1p_eco``), made
as an ECO on the routed layout of release 1.6, whose database release 1.6's
commit fed3532 builds and which stays frozen (DEF sha256 cdc730118920).
Releases 1.2 to 1.6 are kept as they were. Its release run, ``make
signoff`` on a clean checkout with an empty build folder (run record
"Release 1.7"), rebuilt the release 1.2 to 1.6 layouts byte for byte and
signed them off again (SIGNOFF PASS with 31, 32, 31, 31 and 31 checks),
then applied the change list to the release 1.6 layout (DEF sha256
c9148ba4e07c) and signed it off (SIGNOFF PASS with 32 checks, every goal
met: 26.75 mW, 39,429 cells, no cell moved), with every project check
passing. ``signoff run --release`` on the ECO's configuration, on the same
build with its own output folder, ends in SIGNOFF PASS with 33 checks.

Each path still samples ``HOLD`` at its own boundary, and it also stops
there when the other path has already stopped, whatever ``HOLD`` then
reads. ``HELD`` rises once both paths have stopped and both verdicts are
formed, whatever ``HOLD`` then reads, and stays until ``ENABLE`` is
cleared. A write of ``HOLD`` while enabled therefore takes effect at the
next sample of either path, and once one path has stopped, writes of
``HOLD`` change nothing until ``ENABLE`` is cleared (specification, section
2.2). ``ID`` reads 0x53514D03 (version 3), so that software can tell
whether a cleared ``HOLD`` is honoured. Every other register, window, port,
average, latency and timing is that of release 1.6.

13.1 Erratum of releases 1.0 to 1.6
-----------------------------------

Every release before 1.7 (``ID`` versions 1 and 2) stops each path only on
its own sample of ``HOLD`` and forms ``HELD`` with ``HOLD``. ``HOLD``
cleared while enabled after both paths have sampled it set leaves both
paths stopped with ``HELD`` 0 and ``BUSY`` 1 until ``ENABLE`` is cleared, so
software that waits for ``HELD`` waits for ever. ``HOLD`` cleared between
the two samples, one clk cycle or a whole tap interval apart, stops one path
and lets the other run on, so ``HELD`` never rises and the stopped path's
results belong to an interval that the other has left. The workaround is
not to clear ``HOLD`` while ``ENABLE`` is set. To leave a hold, software
clears ``ENABLE``, waits for ``BUSY`` to read 0, and sets ``ENABLE`` again.

13.2 Changes
------------

The changes are listed below.

.. list-table:: Changes in release 1.7
   :header-rows: 1

   * - Area
     - Change
   * - Sources
     - The release 1.7 copy (``eco/1p/series``) is the release 1.6 copy with the RTL change (each path's stop condition also takes the other path's stop flag, ``cfg_hold`` out of ``HELD``'s next state, ID version 3), the model of the committed hold, the case generator and its cases, the bench and the reset X check's bench. The frozen sources and release 1.6's patches are unchanged.
   * - Layout
     - ``eco/1p/change_list.tcl`` on the routed release 1.6 database: two OR gates into the stop terms, a three-input NAND for ``HELD``'s next state in place of the four-input one, a NAND into bit 0 of the read word, and a delay cell before each of three AXI registers that missed hold by 0.001 ns with the kit's cell library. Seven cells added and one removed, none moved, 16 nets routed again (``eco/1p/apply.tcl``).
   * - Sign-off configuration
     - ``signoff/manakin_sqm_1p_eco.toml`` includes the ECO's locked limits and freezes the release 1.6 layout (ports, placement, pins, pin order, outline and clock tree) with the removed gate excepted. Its goals are power (29.0 mW), placed cells (40,000) and no cell moved, and three faults each undo one part of the change. ``make signoff`` signs off six configurations, and ``make ci`` adds the copy's function checks.
   * - Own checks
     - Timing through every changed cell before and after, with both cell libraries (``make 1p-eco-timing``), every endpoint with both libraries (``make 1p-eco-endpoints``), the capture port tests and the mode changes with the group of a cleared ``HOLD`` on the copy (``make 1p-eco-port-order``, ``1p-eco-port-modes``), and the reset X check with the new ID. The derivatives' failing floorplan cases have files of their own (review V-1).
   * - Hand-off views
     - ``views/1p_eco/``: LEF, Liberty of both modes at three corners and SDC of both modes.
   * - Documents
     - Specification sections 2.2 and 14, interface description (register map and the ``HOLD`` and ``CODE`` rules), integration notes section 17, verification section 11, review table K-1 to K-5, V-1 and V-2, run records "Release 1.7, the ECO on the release 1.6 layout" and "Release 1.7".


14 Release 1.8
==============

Release 1.8 mends five faults in every level. Faults 1 to 4 are present in
releases 1.0 to 1.7, and fault 5, the ``HOLD`` erratum that release 1.7
fixed on the single-port derivative alone, in releases 1.0 to 1.6. The six
levels keep their names and locked limits, and every level now has the same
function, register map and ``ID`` (0x53514D03, version 3). The levels are
built on four new layouts, each laid out afresh from the synthesis of its
own copy of the sources. The ECOs of releases 1.3 and 1.7 on routed
databases build no level any more. Their change lists and scripts stay in
the tree and run at commit 099678b.

14.1 Levels and layouts
-----------------------

The layout of each level in release 1.7 and in release 1.8 is shown below.

.. table:: Levels and layouts

   =======================  ==========================================  ===========================================
   Level                    Release 1.7                                 Release 1.8
   =======================  ==========================================  ===========================================
   ``manakin_sqm``          Release 1.2 layout of the frozen sources    117.6 MHz layout, slot of releases 1.2
                                                                        and 1.3
   ``manakin_sqm_eco``      Release 1.3 ECO on the release 1.2 layout   117.6 MHz layout
   ``manakin_sqm_143``      Release 1.4 layout                          143.22 MHz layout, same slot
   ``manakin_sqm_compact``  Release 1.5 layout                          Compact layout, its own square slot
   ``manakin_sqm_1p``       Release 1.6 layout                          Single-port layout, its own 1.5:1 slot
   ``manakin_sqm_1p_eco``   Release 1.7 ECO on the release 1.6 layout   Single-port layout
   =======================  ==========================================  ===========================================

The 117.6 MHz layout has the outline, pins and pin order of releases 1.2 and
1.3. Its pins are fixed, before pin placement, where release 1.3's abstract
has them, and sign-off compares its ports, pins, pin order and outline with
the release 1.2 layout. The frozen sources of release 1.2 are unchanged and
still build that layout, which serves as the reference of the slot. The
143.22 MHz grade takes its pins from the same abstract and is held to the
117.6 MHz layout, and the two derivatives keep its ports in outlines of their
own (specification, section 15.1).

The RTL of every level is the release 1.3 copy with one patch series of
release 1.8 (``fixes/series``), and each grade or derivative adds its own
patches as before. The level ``manakin_sqm``, which was the release 1.2
function with ``ID`` 0x53514D01, therefore gains ``ALARM_MASK`` and
``ALARM_LOG``.

14.2 Faults mended
------------------

**Fault 1, a partly cleared request or answer.** The AXI slave's request
flops (``axi_req``, ``axi_write``, ``request_addr``, ``axi_wdata``,
``axi_strobe_ok``) cleared synchronously but loaded from holding flops
(``aw_addr``, ``ar_addr``, ``w_data``, ``w_strobe_ok``, ``aw_full``,
``w_full``, ``ar_full``, ``read_older``) and from the transfer state, which
aresetn cleared asynchronously. A clear that landed in the capture window of
the edge that loads the request could turn a write of 5 to ``SNAPS``
(0x000C) into a write of 5 to ``CTRL`` (0x0004). On the clk side the answer
flops (``regs_ack``, ``regs_error``, ``regs_rdata``) loaded from
configuration registers and state that rst_n clears at once, so a read
answered as rst_n fell could return OKAY with a mix of old and cleared bits.
The holding flops and the transfer state now clear synchronously from the
reset registered on aclk, like the request flops, so all of them change only
at aclk edges however the reset meets the clock. Only the response channels
(``bvalid``, ``rvalid``, ``bresp``, ``rresp``, ``rdata``) and the ready flag
fall at once. The register file forms its answer in a first stage of flops
and presents it one clk cycle later in the crossing flops. If the core's
ready flag is low at that second edge, the answer goes out as SLVERR, and
only ``regs_error`` reads the flag. Every transfer therefore takes one more
clk cycle, and a transfer that the core answered in the last clk cycle
before rst_n fell completes with that answer or with SLVERR, never with
mixed data (specification, section 4.2). An empty channel's holding flops
follow the bus at every aclk edge, so a full flag that the readies' fall
meets at its edge never comes without its payload.

**Fault 2, a refused write run after rst_n.** The ready flag, which falls at
once with rst_n, fed both the slave's state flop and ``axi_req`` through
different logic, and an rst_n near an aclk edge could resolve the two
differently. ``axi_req`` then stayed high, the register file executed the
stale write after the reset (a write of ``CTRL`` set ``ENABLE``), and later
transfers were not answered until aresetn. Now only ``axi_req`` reads the
ready flag. The state goes from idle to request at every start, ``axi_req``
is set only while the ready flag is high and is withdrawn when it falls, and
the state answers with the core's answer, or with SLVERR once ``axi_req`` is
low without an answer. The slave and the register file therefore always
agree whether a request was sent. A transfer refused because the core is
not ready takes one more aclk cycle.

**Fault 3, CODE changed in the enabling write.** The replica chip line chose
the component at its entry, so chips that entered before the enabling write
stayed of the old component, and the late taps (``k > C``) of the first
interval used them. Both components now run down chip lines of their own,
and the line that the taps read is reloaded from the one that ``CODE``
selects in every clk cycle (23 more flops for each component at 24 taps).
Every addend of an interval therefore uses the chip of the selected
component (specification, section 2.3).

**Fault 4, alarm latency above 32 taps.** A spectrum close that arrived
while the two add passes of a tap close still ran started the spectrum job,
and the tap job then waited for all of it. The worst ``LATENCY`` was
``8 x N_TAPS + 289`` clk_div4 cycles, already over 600 at 40 taps. At 48 taps
the simulation saw the alarm 667 cycles after a close (bound 600) and
``LATENCY`` at 665, and an interval of more than 2,400 samples could be
refused. In ``sqm_metric`` a tap job whose add passes are done now goes
ahead of a waiting spectrum job. While the passes still run, a waiting
spectrum job starts only while the tap close is younger than
``SPEC_WINDOW = 2 x N_TAPS + 3`` clk_div4 cycles, read from the existing
``tap_wait`` counter that drives ``LATENCY``, and otherwise waits for the tap
job. The worst latency of both verdicts is now ``6 x N_TAPS + 288`` cycles,
576 at 48 taps, and an interval of 2,400 samples is never refused
(specification, sections 2.8 and 6).

**Fault 5, HOLD.** Release 1.7's change, in which each path also stops at
its boundary once the other has stopped and ``HELD`` no longer reads
``HOLD`` (section 13), is now in every level (specification, section 14).

14.3 Erratum of releases 1.0 to 1.7
-----------------------------------

Faults 1 to 4 are present in every release before 1.8, and fault 5 in
releases 1.0 to 1.6 (section 13.1). Their workarounds are given below.
Releases 1.7 and 1.8 both give ``ID`` version 3, so ``ID`` does not tell the
release 1.7 level ``manakin_sqm_1p_eco`` from release 1.8.

.. table:: Workarounds of releases 1.0 to 1.7

   =====  ============  ========================================================================
   Fault  Releases      Workaround
   =====  ============  ========================================================================
   1, 2   1.0 to 1.7    None in software beyond asserting neither reset while a transfer is in
                        flight. After fault 2, aresetn makes the slave answer again.
   3      1.0 to 1.7    Write ``CODE`` in a write with ``ENABLE`` at 0 before the enabling write.
   4      1.0 to 1.7    Keep ``N_TAPS`` at 32 or less. Only 24 taps were delivered, whose worst
                        case of 481 + 3 cycles meets the bound of 600.
   5      1.0 to 1.6    Do not clear ``HOLD`` while ``ENABLE`` is set, and leave a hold by
                        clearing ``ENABLE``, waiting for ``BUSY`` to read 0 and setting it again.
   =====  ============  ========================================================================

The integration notes give the errata with their effects at the ports
(Manakin-SQM integration notes, section 17).

14.4 Moved expectations
-----------------------

The expectations that release 1.8 moves are shown below.

.. table:: Moved expectations

   ==================================================  ============  ============
   Where                                               Release 1.7   Release 1.8
   ==================================================  ============  ============
   Capture mode, register access or refused transfer   4 scan_clk    5 scan_clk
   Capture mode, a 32-bit word of a memory window      8 scan_clk    9 scan_clk
   ``ID`` of the levels of releases 1.3 to 1.6         0x53514D02    0x53514D03
   ==================================================  ============  ============

The capture-mode latencies move by the clk cycle that every transfer now
takes in the register file (interface specification, section 6). The alarm
latency budget of the specification (section 6) now gives the worst case for
each ``N_TAPS`` in place of one budget of 486 cycles at 48 taps, and the
meeting of the spectrum job and the tap job on u_mask has the new order
(interface specification, section 5).

14.5 Changes
------------

The changes are listed below.

.. list-table:: Changes in release 1.8
   :header-rows: 1

   * - Area
     - Change
   * - Sources
     - ``fixes/series`` on the release 1.3 copy (``eco/series``), from which every level's copy starts: the release 1.7 change and its model, case generator, cases, bench and reset X check (``hold_*.patch``), the reset mend of the AXI slave and the register file (``reset_rtl.patch``), the two chip lines (``code_rtl.patch``), the job order (``latency_rtl.patch``), and the cases of the reset (``reset_make_cases.patch``, ``reset_cases.patch``). The frozen sources are unchanged, and ``eco/1p/series`` keeps only the level's design settings.
   * - Layout
     - Four layouts laid out afresh. ``flow/config_eco.mk`` lays out the 117.6 MHz grade with every setting of the release layout, its pins fixed at release 1.3's abstract before pin placement (``flow/slot_pins.tcl``). The 143.22 MHz grade and the derivatives run their own flow settings. The change lists and scripts of the ECOs of releases 1.3 and 1.7 (``eco/``, ``eco/1p/``) build no level.
   * - Sign-off configurations
     - Six configurations on four layouts. ``signoff/manakin_sqm.toml`` and ``signoff/manakin_sqm_eco.toml`` judge the 117.6 MHz layout with a ``[frozen]`` table that keeps the ports, pins, pin order and outline of the release 1.2 layout, and ``signoff/manakin_sqm_1p_eco.toml`` judges the single-port layout. The goals are 29.0 mW and 40,000 placed cells (35.3 mW and 42,000 for the 143.22 MHz grade). ``make signoff`` signs off the six configurations, and builds the release 1.2 layout only as the reference of the slot.
   * - Own checks
     - Reset races at the AXI crossing on the current copy and on the release 1.3 copy without the release 1.8 patches, where they must fail (``make fixes-tests``), the alarm latency at 48 taps on both copies (``tests/latency.mk``), and the floorplan check of the 117.6 MHz grade's placement (``make eco-check-floorplan``). The group of a cleared ``HOLD`` joins the capture port's mode tests (``make 1p-port-modes``). ``make ci`` adds the 117.6 MHz grade's flow through global placement and the reset races.
   * - Hand-off views
     - Rebuilt from the new layouts for every level: ``views/`` (``manakin_sqm``), ``views/eco/``, ``views/143/``, ``views/compact/``, ``views/1p/`` and ``views/1p_eco/``.
   * - Documents
     - Specification sections 1, 2, 4.2, 6, 9 to 13, 14 (the stop of both paths under ``HOLD``) and 15 (release 1.8), interface specification sections 2, 3, 5 and 6, integration notes sections 1, 3, 5 to 8, 10 to 14, 16 and 17 (errata of earlier releases).

14.6 Figures
------------

The figures of the release 1.8 layouts (size, power, slacks, clock trees and
sign-off results) are given in the README and in the run records of the
release.

15 Release 1.9
==============

Release 1.9 mends fault 6 in every level: the AXI readies fell at the
instant rst_n fell, between two aclk edges, so the master and the slave
could see a handshake differently. The six levels keep their names and
locked limits and are built on four layouts, each laid out afresh from the
synthesis of its own copy with the change. Function, register map and
``ID`` (0x53514D03) are otherwise those of release 1.8.

15.1 Fault mended
-----------------

**Fault 6, readies that fall between aclk edges.** In releases 1.0 to 1.8
the slave's ready flag, two flops on aclk that take the core's ready flag,
was also cleared straight from the rst_n pin. The readies
(``core_ready_aclk & ~full`` on each channel) therefore fell at the instant
rst_n fell, at any point of the aclk period, against AMBA AXI, section
A3.1.1, which has every output of the slave change only after a rising edge
of aclk. A fall inside the capture window of the edge at which a transfer
was presented let the master take the handshake and the slave's full flag
miss it, or the reverse: the master then waited for a response that never
came, or the slave answered a write that the master still presented and
took it again after the reset. Now only the aclk reset clears the ready
flag's synchronizer, and the flag falls through it from the core's ready
flag, which rst_n clears in the clk domain. The readies change only just
after aclk edges and fall at the second aclk edge after rst_n falls (the
third where rst_n falls inside the capture window of the first). A transfer
that the slave takes in between goes out as a request that the core, in
reset, does not take; the slave withdraws it once the flag is low and
answers SLVERR, read data 0 (interface specification, section 2;
specification, section 4.2). The clear of the flag's two flops no longer
reads the rst_n pin.

15.2 Levels and layouts
-----------------------

The layout of each level in release 1.8 and in release 1.9 is shown below
(DEF digests).

.. table:: Levels and layouts

   =======================  ==============  ==============  ===========================================
   Level                    Release 1.8     Release 1.9     Layout
   =======================  ==============  ==============  ===========================================
   ``manakin_sqm``          f9f48549333a    f2386da56e51    117.6 MHz, slot of releases 1.2 and 1.3
   ``manakin_sqm_eco``      f9f48549333a    f2386da56e51    117.6 MHz
   ``manakin_sqm_143``      dffe52ea3684    adf63837f917    143.22 MHz, same slot
   ``manakin_sqm_compact``  f37a944206a7    fd0f30a19997    Compact, its own square slot
   ``manakin_sqm_1p``       dbf9ff4f9e27    c290298f7f52    Single-port, its own 1.5:1 slot
   ``manakin_sqm_1p_eco``   dbf9ff4f9e27    c290298f7f52    Single-port
   =======================  ==============  ==============  ===========================================

Every layout keeps its outline, pins and pin order: the flows fix every pin
where the slot's committed abstract has it, as in release 1.8, and the
abstracts of release 1.9 differ from those of release 1.8 only in the
layout digest and in the antenna areas of the pins.

The single-port layout has one more stage on the routed database. Its first
sign-off (layout 949b5826a010) missed hold by 2.7 ps from ``scan_in[4]`` to
the scan input of ``u_corr.g_tap[8].u_tap.hold0_q[2]`` in shift mode at the
fast corner, a path that the layout tool's timer gave +70 ps, because it
puts that flop's gated clock 45 ps earlier than sign-off does. The stage
(``flow/hold/pads_1p.tcl``) puts one delay cell in front of that pin and
reroutes its two nets; sign-off's worst hold slack is then +0.015 ns
(layout c290298f7f52). The path is timed in shift mode only.

15.3 Erratum of releases 1.0 to 1.8
-----------------------------------

Fault 6 is present in every release before 1.9. Where the system cannot
avoid it, rst_n is asserted together with aresetn, or only while no channel
has a valid transfer. Releases 1.7, 1.8 and 1.9 all give ``ID`` version 3
(Manakin-SQM integration notes, section 17).

15.4 Moved expectations
-----------------------

The bench's port monitor lets the readies stand until the slave has taken
the core reset: it fails a ready that is high at the third or a later aclk
sampling point after rst_n fell, where it failed one at the first. Its
sweep of transfers around rst_n already required SLVERR for a transfer
taken within three aclk periods of the assertion. The handshake race of the
reset race bench, a listed miss in release 1.8, is now a test that must
pass. No capture-mode latency and no other expectation moves.

15.5 Changes
------------

.. list-table:: Changes in release 1.9
   :header-rows: 1

   * - Area
     - Change
   * - Sources
     - ``fixes/ready_rtl.patch``, the last patch of ``fixes/series``: the ready flag's synchronizer is cleared by the aclk reset alone, and the comments of the slave, the capture, the correlator and the register file state what the code does. The bench takes the port monitor of the readies described in section 15.4.
   * - Layout
     - Four layouts laid out afresh with the settings of release 1.8; the single-port layout adds the hold pad stage of section 15.2 (``FINAL_HOLD_TCL``).
   * - Own checks
     - ``make ready-edge`` (current and single-port copies) and ``make ready-edge-prior`` (release 1.8 copy, ``make prior18-src``), and the handshake race as a test with its prior run (``make reset-race-handshake``, ``reset-race-handshake-prior``), all in ``make fixes-tests`` and ``make ci``.
   * - Hand-off views
     - Rebuilt from the new layouts for every level.
   * - Documents
     - Interface specification sections 2 and 5, specification sections 1, 4.2, 11 and 15, integration notes sections 1, 5, 11, 12 and 17, verification sections 1, 12 and 13.

15.6 Figures
------------

The figures of the release 1.9 layouts (size, power, slacks and sign-off
results) are given in the README and in the run record of the release
(run release_1_9).
