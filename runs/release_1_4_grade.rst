..
   ----------------------------------------------------------------------------
   release_1_4_grade.rst  Synthesis, layout and closure of the 143.22 MHz grade
   ----------------------------------------------------------------------------

===============================================
Run record: Release 1.4, the 143.22 MHz grade
===============================================

The grade is the release 1.3 function (``build/143/src``: the release 1.3
copy with ``grade/design.patch``, which gives the grade's clocks and
constraints and changes no RTL), synthesized at the grade's periods
(``constraints/func_143.sdc``) and laid out with the release flow and
``flow/config_143.mk`` in ``build/143``. The plan of the fixes by class
comes from the run record "Release 1.3 layout timed at the grade's
periods". Every layout figure below was taken at 8 threads.

1. First synthesis against the area budget (run ``grade_synth1``)
=================================================================

.. table:: Synthesis of the release 1.3 RTL at both grades

   ============================  =================  =================  ===========
   Figure                        8.500 ns           6.982 ns           Difference
   ============================  =================  =================  ===========
   Cells                         32,213             32,378             +165
   Registers                     7,108              7,108              0
   Area, um2 (SRAMs included)    1,428,593.5        1,431,206.0        +2,612.5
   Estimated spare, clk          +0.02 ns           +0.01 ns
   ============================  =================  =================  ===========

Synthesis's latest path by its layout estimate runs into the accumulators at
both periods: from ``u_tap.bank_chips[22]`` to ``acc_i[23]`` of tap 21 at
8.5 ns, and from the shared addend ``u_corr.add_i[0]`` to ``acc_i[20]`` of
tap 0 at 6.982 ns.

Synthesis at 8.5 ns had traded its spare time for area; at the grade's period
it spends 2,613 um2 of the about 18,000 um2 that the floorplan check's
utilization band leaves (review G-1). The registers are the same, so scan
replacement adds the same area as in release 1.3. The floorplan check on the
grade's global placement reads 51.89% starting utilization (52.0 +- 0.5).

2. First layout (run ``grade_first``)
=====================================

The flow ran unchanged apart from the constraints. The accumulate loop, the
only class that failed on the release 1.3 layout, met at every stage with
the grade's synthesis, so no RTL change was needed and the register copy and
the carry select of the plan were not made.

.. table:: Worst slack of clk at each stage (kit's library, layout tool's parasitics)

   ==============================  ========  ========  ====================
   Stage                           Setup     Hold      Failing endpoints
   ==============================  ========  ========  ====================
   Placement, ideal clocks         -0.356    -0.227    13 (accumulators)
   Clock trees and repair          +0.288    +0.010    0
   Global route                    +0.446    +0.021    0, no overflow
   Detailed route                  +0.435    +0.035    0
   ==============================  ========  ========  ====================

Sign-off of that layout (``make signoff SIGNOFF_VARIANTS=143``): setup
+0.666 ns, hold +0.041 ns, 32.63 mW, 39,543 placed cells, mutants 90% and
95%, DRC and LVS clean; SIGNOFF FAIL on two checks. ``record`` failed because
``runs/signoff.csv`` had no row for the grade yet. ``frozen`` failed on
``pins`` and ``pin_order``: 146 pins and the order of 137 differed from
release 1.3 (``aclk`` at x = 1663.1 um against 1759.1 um, for instance).

Cause: the pin placer chose the pins afresh for the grade's netlist inside
the same side windows. Fix: ``flow/slot_pins.tcl``, run before the pin
placer, fixes every pin at its layer and shape in release 1.3's abstract
(``views/eco/manakin_sqm.lef``), and the placer leaves fixed pins. It stops
on an abstract that lacks a port (tried with ``aclk`` removed: "port aclk has
no shape in the slot's abstract"). A first try ran it after the pin placer,
where the flow had already saved the database; it changed nothing.

3. Layout in release 1.3's slot (run ``grade_check``)
=====================================================

.. table:: Worst slack of each clock at each stage (kit's library, layout tool's parasitics)

   ======================  ================  ================  ================  ================
   Stage                   clk               clk_div2          clk_div4          aclk
   ======================  ================  ================  ================  ================
   Clock trees and repair  +0.259 / +0.036   +1.195 / +0.060   +0.540 / +0.057   +3.039 / +0.026
   Global route            +0.427 / +0.057   +1.934 / +0.064   +1.041 / +0.107   +3.120 / +0.024
   Detailed route          +0.407 / +0.067   +1.783 / +0.090   +0.762 / +0.086   +3.149 / +0.022
   ======================  ================  ================  ================  ================

Each cell gives setup / hold in ns. The clock tree step made 407 of 437 clk
leaf buffers smaller, brought the four trees into the window (after repair:
clk 2.254 to 2.499 ns, clk_div2 2.426 to 2.582, clk_div4 2.390 to 2.544,
aclk 2.537 to 2.553, slow corner, underated), resized 675 cells for 64
setup ends and inserted 630 hold buffers. Global routing had no overflow
(14.1% of the tracks used). The final ECO stage found nothing to repair in
functional mode and padded shift-mode hold from -0.154 to +0.015 ns at its
own margin. The frozen check of the slot then passes (4 of 4).

4. Closure by class
===================

.. table:: Classes of the release 1.3 timing at the grade's periods, and their end

   ============================================  ================================  ================================
   Class                                         Release 1.3 layout at 6.982 ns    Grade's layout
   ============================================  ================================  ================================
   Correlator accumulate loop (clk)              7 ends, -0.102 ns                 +0.637 ns
   clk to clk_div4 (scan data into lockups)      +0.753 ns                         +0.720 ns
   clk_div4, clk_div2 and aclk to clk            +0.915 / +4.335 / +1.072 ns       over +1.281 / +1.281 / +1.376 ns
   (register reads)
   clk to clk_div2 (correlator dump)             +1.394 ns                         +1.473 ns
   clk_div2, clk_div4, aclk                      +1.475 / +11.122 / +3.257 ns      +2.873 / +11.106 / +3.414 ns
   Hold, both modes and corners                  +0.014 ns (shift, fast)           +0.041 ns (shift, fast)
   ============================================  ================================  ================================

Each figure is the worst setup slack of the class at the slow corner in
functional mode (hold: the worst of both modes and corners), with sign-off's
cell library and its parasitics, from the endpoint reports of the two
layouts (``runs/reports/endpoints_1_3_at_143.rst`` and
``runs/reports/endpoints_143.rst``, run release_1_4). An endpoint is counted
under the launching clock of its worst path, so on the grade's layout no
register read is led by clk_div4, and its clk_div4 reads have at least the
+1.281 ns of the clk_div2 reads. The accumulate loop met with synthesis at
the grade's periods; the other classes met without a change aimed at them.
Sign-off's own hold figure of the grade is +0.028 ns (shift, fast), since
its timer and the endpoint script differ slightly on the scan paths.

5. Clock slew
=============

``make clock-slew`` (a check of the grade's sign-off) reads the slew at every
pin of the clock network of the final layout, both modes at both corners,
against 3% of the shortest period of the mode's clocks (specification,
section 8). The same script, run once by hand on the release 1.3 layout for
comparison, gives the figures beside it.

.. table:: Worst clock slew (ns), hand-off extraction

   ======  ======  ======================  ===============================  ===============================
   Mode    Corner  Limit                   Release 1.3                      Grade
   ======  ======  ======================  ===============================  ===============================
   func    slow    0.255 / 0.209           0.151 (a clk leaf's input)       0.151 (a clk leaf's input)
   func    fast    0.255 / 0.209           0.062                            0.066
   shift   slow    1.200                   0.922 (scan_clk into the muxes)  0.784 (scan_clk into the muxes)
   shift   fast    1.200                   0.480                            0.391
   ======  ======  ======================  ===============================  ===============================

The trees are built for 75 ps with the layout tool's estimates, but the
trunk nets into the leaf buffers reach 151 ps on both layouts once
extracted, and the scan clock's port buffer drives the four clock muxes
over about 700 um. Both are within the limit; the check fails at a limit of
100 ps (``make clock-slew-fails``).

6. Sign-off in the slot (run ``grade_check``)
=============================================

``make signoff SIGNOFF_VARIANTS=143 RUN=grade_check`` on layout
224192ae15d6: 31 checks passed, among them frozen (4 of 4), slack (39 of
39), DRC (main and extra rules) and LVS; ``record`` failed only because
``runs/signoff.csv`` had no row for the grade yet. Every project check of
the grade passed: clock table, clock slew, scan shift through the eight
chains (4 of 888, 4 of 887 flops), reset X check on the RTL, synthesis and
final netlist, floorplan checks, hand-off check, TopMetal2 check, and each
of the failing cases that they must see fail.

.. table:: Sign-off figures of the grade (run grade_check)

   ===================================  =============================================
   Figure                               Value
   ===================================  =============================================
   Setup, func, slow                    +0.638 ns (clk, ``u_corr.g_tap[3].u_tap.acc_i[23]``)
   Setup, clk_div2 / clk_div4 / aclk    +1.456 / +0.705 / +3.165 ns
   Hold, worst                          +0.028 ns (shift, fast); func fast +0.075 ns
   Port paths, slow, setup              alarm +1.677, tap_* +1.878, AXI in +3.414, out +3.775 ns
   Power, workload, typical             32.93 mW (flops 19.67, clock trees 8.45, logic 2.35, SRAMs 1.66)
   Placed standard cells                39,695
   IR drop                              0.15%
   Mutants                              27 of 30, 19 of 20 (the survivors of release 1.3)
   Insertion clk / clk_div2 / clk_div4  2.617 / 2.686 / 2.567 ns (limits 2.7, 3.2, 3.2)
   Skew, domain / crossing              0.511 / 0.450 ns (limit 0.6)
   ===================================  =============================================

The port paths come from ``make grade-endpoints`` with sign-off's
parasitics and library (``runs/reports/endpoints_143.rst``): every endpoint
of the grade meets setup and hold in both modes at both corners with
sign-off's library. With the kit's library, which the flow reads, the
worst setup slack of clk is positive as well. The clock table is
``runs/reports/clock_table_143.rst`` and the worst paths
``runs/reports/worst_paths_143.rst``; the release run renews them.
