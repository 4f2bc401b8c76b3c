..
   ----------------------------------------------------------------------------
   release_1_5_compact.rst  Floorplan, trees and closure of the compact derivative
   ----------------------------------------------------------------------------

=====================================================
Run record: Release 1.5, the compact derivative
=====================================================

The derivative is the release 1.3 function (``build/compact/src``: the
release 1.3 copy with ``compact/design.patch``, which gives the copy its own
folder and flow settings and changes no RTL), synthesized at the release
periods (``constraints/func.sdc``) and laid out with the release flow and
``flow/config_compact.mk`` in ``build/compact``: a square core of 3,233
sites by 410 rows, its own macro placement (``flow/compact/macros.tcl``) and
0.5 nF of decoupling. Every layout figure below was taken at 8 threads.

1. First synthesis and floorplan check (runs ``compact_synth1``, ``compact_place_1``)
=====================================================================================

Synthesis of the derivative's copy gave 32,213 cells, 7,108 registers and
1,428,593.5 um2 with the SRAMs, and its netlist is byte for byte that of
release 1.3's synthesis, since the RTL, the script and the constraints are
the same. The floorplan check on the first global placement judged the
outline and the starting utilization against the derivative's targets.

.. table:: Floorplan check of the first global placement

   ====================  ===================================  ======================
   Item                  Value                                Target
   ====================  ===================================  ======================
   Core                  1,551.84 x 1,549.80 um (1.001:1)     1.00 +- 0.01
   Die                   2,469,706 um2                        at most 2,480,000 um2
   Starting utilization  64.99%                               65.0 +- 0.5
   Rows                  1,372,294 um2, 53.14% filled         reported only
   West pin window       251.1 to 1,318.1 um (1,067.0 um)     at least 200 um
   North pin window      715.6 to 1,561.9 um (846.4 um)       at least 200 um
   South pin window      1,172.5 to 1,561.9 um (389.4 um)     at least 200 um
   ====================  ===================================  ======================

Every other floorplan item passed (orientation, halos, pin strips, macro
spacing, ports and their sides, port wires, layers and supply).

2. First placement and global route (runs ``compact_place_1``, ``compact_place_2``)
===================================================================================

The first run placed the macros as the plan arranged them: u_cap0 and u_twid
in the south row, and the east column from the bottom u_avg (pins south,
facing u_twid), u_work0 and u_work1 facing each other, u_spec and u_mask
facing each other. The picture shows that placement.

.. image:: ../doc/figures/placed_compact_first.png
   :width: 400

Timing at the placement with ideal clocks missed by 0.359 ns on 13 clk
endpoints, as on the release layouts before the tree, and met everywhere
after the tree (clk +0.501 ns at the tree, +0.669 ns at global route). Global
routing, however, ended with overflow::

   [INFO GRT-9010] 113 gcell edges exceed the adjusted capacity by 145 tracks; all have free tracks.
   Metal2          284521         62120           21.83%             0 /  3 / 96
   Metal4          338946         94821           27.98%             0 /  2 / 49
   [INFO GRT-9011] Tightest area (1540.8, 273.6) (1571.9, 302.4) um: 108% of what detailed routing can fill

The congestion report, summed by area, places all of it on vertical edges
in two spots.

.. table:: Overflow of the first arrangement by area

   ==============================================  ==========  ===============================================
   Area (um)                                       Tracks      Between
   ==============================================  ==========  ===============================================
   x 650 to 800, y 150 to 250                      127         u_cap0's north-east corner and u_avg's west end
   x 1,540 to 1,572, y 150 to 350                  18          u_avg's east end and the die edge
   ==============================================  ==========  ===============================================

Cause: u_avg's pin edge faced south into the channel over u_twid, which has
22.7 um of rows and opens only at its west end, through a neck of 41 um of
rows between the halos of u_cap0 and u_avg, and through the 10 um die margin
east of the column. The averager's 64-bit port and the twiddle bank's pins
were in that channel, and 919 cells stood in it and in the scan corner under
it (u_avg 205, u_twid 117, u_corr 112, u_fft 54, and buffers), so every net
between them and the rest of the block crossed the neck or the margin.

Fix: the narrow working banks stand at the foot of the column, where the
scan corner and the twiddle bank's pins open onto the FFT region, and u_avg
stands at the top of the column with its pins north, toward the metric
engine and the AXI slave, which read it. Pin edges still face each other
across 60 um (working banks, spectrum and mask banks), and no blank edge
stands in front of a pin edge. The column ends 244 um under the north edge.

.. table:: First global route of each arrangement

   ==============================  ====================  ====================
   Figure                          Plan's arrangement    Final arrangement
   ==============================  ====================  ====================
   Overflow, tracks                145 on 113 edges      0
   Tightest area                   108%, east margin     107%, u_spec's west end
   clk setup / hold, global route  +0.669 / +0.043 ns    +0.696 / +0.040 ns
   Wire, global route              3,037,871 um          3,042,251 um
   ==============================  ====================  ====================

The picture shows the final arrangement after placement.

.. image:: ../doc/figures/placed_compact.png
   :width: 400

3. First tree against the estimates (run ``compact_place_2``)
=============================================================

The specification (section 12.5) estimated clk's tree, before the delay
cells at its root, at about 1.67 ns to its latest sink, 0.2 ns under
release 1.2's 1.88 ns, from the shorter reach to the farthest sinks (about
2,330 um against 2,840 um). The tree step's log gives the trees as built
and after the root delay cells and repair (slow corner, underated)::

   Clock window from the tree: clk       1.401 to 1.664 ns
   Clock window from the tree: clk_div2  2.188 to 2.347 ns
   Clock window from the tree: clk_div4  2.194 to 2.348 ns
   Clock window from the tree: aclk      0.986 to 1.003 ns
   Clock window after repair: clk       2.229 to 2.492 ns
   Clock window after repair: clk_div2  2.277 to 2.437 ns
   Clock window after repair: clk_div4  2.272 to 2.425 ns
   Clock window after repair: aclk      2.362 to 2.380 ns

clk's tree came out at 1.664 ns, as estimated, and two delay cells at its
root brought it into the window of 2.20 to 2.55 ns. clk_div2's tree came
out 0.17 ns later than on release 1.2 (2.179 ns there) and clk_div4's
0.15 ns earlier (2.495 ns there), and each took one delay cell; aclk took
three. 249 of the 254 clk leaf buffers were made
smaller. The clock table of the first tree, with the layout tool's
placement estimate at both corners and the derates, is in
``runs/reports/clock_table_compact_first_tree.rst``.

.. table:: First tree, placement estimate, derated (ns)

   ========  ======  ================  ======  ============
   Clock     Corner  Insertion         Skew    Limits
   ========  ======  ================  ======  ============
   clk       slow    2.101 to 2.596    0.495   2.7 / 0.6
   clk_div2  slow    2.145 to 2.535    0.389   3.2 / 0.6
   clk_div4  slow    2.132 to 2.511    0.379   3.2 / 0.6
   aclk      slow    2.231 to 2.485    0.254   none / 0.6
   clk       fast    0.906 to 1.132    0.225
   ========  ======  ================  ======  ============

The largest crossing skew of the first tree was 0.344 ns (clk to aclk,
slow), within 0.6 ns.

4. Tree levels, estimated and extracted
=======================================

``make tree-levels`` reads the slew at the loads and the late arrival of
every level of every functional tree, once from the tree step's database
with the layout tool's estimate and once from the final layout with
sign-off's extraction (slow corner, ``runs/reports/tree_levels_compact.rst``,
run release_1_5, written again by run tree_levels_2 with its generator line
and the same figures).
The layout tool prices clock trunks by the layers on which they will be
routed (its log: "Clock trunks are priced by the layers on which they will
be routed, not by set_wire_rc -clock"), so no clock wire value was changed.

.. table:: Estimate against extraction over the levels of each tree

   ========  ======  =======================  =========================  =====================
   Clock     Levels  Arrival, largest diff.   Mean slew, largest diff.   Worst slew over 15%
   ========  ======  =======================  =========================  =====================
   clk       13      +2.0%                    +11.2%                     none
   clk_div2  11      -1.7%                    -15.5%                     4 levels, up to 19.1%
   clk_div4  13      -1.8%                    -12.8%                     1 level, 16.3%
   aclk      10      +0.9%                    -11.2%                     none
   ========  ======  =======================  =========================  =====================

Arrivals agree within 2% at every level, so the trees are balanced on
figures that the routed trees keep. Slews agree within 15% at every level of
clk and aclk; five levels of the divided trees, of one to 198 nets each,
differ by 15.5% to 19.1% in their worst slew, in both directions, and one
of them also by 15.5% in its mean slew. The
trunks into clk's leaf buffers read 0.163 ns estimated and 0.159 ns
extracted: the tree builder's aim of 75 ps binds only at the register clock
pins, so the 151 ps of release 1.4 was built in, not lost by routing
(review T-3). A comparison against the release 1.4 grade's layout, run once
by hand with the same scripts, gave 2 of its 49 levels over 15%.

Run release_1_6 compared the same layout again with the report of review
T-7, which names the net, load, layers and cause of every level over 15%,
and with the estimate's clock wires and vias priced as sign-off extracts
them. Four of the five levels came from the estimate's wire model (Metal5
at 0.086 fF/um, the tree leaves at the signal wire's 0.173 fF/um and vias at
2 ohm) and are now within 15%. The fifth, clk_div2 level 6
(``clknet_3_1_0__00392_``), was routed 595 um against 507 um estimated, and
stays at -20.4% with that cause named (``runs/reports/tree_levels_compact.rst``).

5. Closure by class
===================

.. table:: Worst slack of each clock at each stage (kit's library, layout tool's parasitics)

   ======================  ================  ================  ================  ================
   Stage                   clk               clk_div2          clk_div4          aclk
   ======================  ================  ================  ================  ================
   Placement, ideal        -0.534 / -0.219   -0.265 / -0.280   +1.942 / -0.173   +2.526 / +0.146
   Clock trees and repair  +0.501 / +0.027   +2.253 / +0.077   +1.648 / +0.047   +3.443 / +0.035
   Global route            +0.696 / +0.040   +3.016 / +0.063   +1.959 / +0.046   +3.573 / +0.034
   Detailed route          +0.654 / +0.046   +3.316 / +0.084   +1.922 / +0.058   +3.674 / +0.032
   ======================  ================  ================  ================  ================

Each cell gives setup / hold in ns in functional mode, from the stage
reports of run release_1_5; the placement row was reported afterwards from
the placed database of the working build, which has the same layout. At the
placement, with
ideal clocks and before any timing repair, 19 clk endpoints (the
correlator's accumulators) and 2 clk_div2 endpoints missed. After the tree,
repair resized 972 cells for the 35 endpoints that still missed and inserted
544 hold buffers, and every class met from then on, with no overflow at
global route. The final ECO stage found nothing to repair in functional mode
and padded shift-mode hold from -0.227 ns to +0.009 ns at its own margin.

The classes that missed at the placement, and every other crossing, end as
shown below at the slow corner in functional mode (hold: the worst of both
modes and corners), with sign-off's cell library and parasitics, from
``runs/reports/endpoints_compact.rst`` (run release_1_5).

.. table:: Classes of the derivative's timing, first placement and final layout

   ============================================  ============================  =====================
   Class                                         Placement, ideal clocks       Final layout
   ============================================  ============================  =====================
   Correlator accumulate loop (clk)              19 ends, -0.534 ns            +1.004 ns
   Averager write data (clk_div2)                2 ends, -0.265 ns             +3.843 ns
   clk to clk_div4 (scan data into lockups)      +1.942 ns                     +1.984 ns
   clk to clk_div2 (correlator dump)             met                           +3.013 ns
   aclk, clk_div2 and clk_div4 to clk            met                           +1.400 / +5.738 /
   (register reads)                                                            +6.540 ns
   clk to aclk, aclk                             +2.526 ns                     +3.649 / +5.540 ns
   Hold, both modes and corners                  -0.280 ns (before repair)     +0.046 ns (shift, fast)
   ============================================  ============================  =====================

No class needed a fix of its own: the accumulate loop and the averager's
write data met with the repair after the tree, as on the release layouts,
and shift-mode hold with the final stage. Sign-off's own figures are setup
+1.003 ns and hold +0.045 ns. With the kit's cell library the accumulate
loop has +0.597 ns (integration notes, section 15).

6. Sign-off of the first layout (run ``compact_1``)
===================================================

``make signoff-one VARIANT=compact RUN=compact_1`` on commit 094d979, layout
4b098c8538b2: 30 checks passed, among them slack (39 of 39), frozen ports,
DRC (main and extra rules), LVS, IR drop and goals (26.91 mW, 39,567
placed cells). It failed only ``rebuilt``, because ``views/compact/`` had
not been committed yet, and ``record``, because ``runs/signoff.csv`` had no
row for the derivative yet. Every project check of the derivative passed:
clock table, clock slew, scan shift through the eight chains, reset X check
on the RTL, synthesis and final netlist, both floorplan checks, hand-off
check, TopMetal2 check, the endpoints with both libraries and the tree
levels, with each failing case that they must see fail. The views were then
committed from this layout, and the release run rebuilt it byte for byte.
