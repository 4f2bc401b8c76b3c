..
   ----------------------------------------------------------------------------
   release_1_6_1p.rst  Capture port, floorplan, trees and closure of release 1.6
   ----------------------------------------------------------------------------

===================================================
Run record: Release 1.6, the single-port derivative
===================================================

The derivative is the release 1.3 function with single-port capture banks
(``build/1p/src``: the release 1.3 copy with ``1p/design.patch`` and
``1p/rtl.patch``), synthesized at the release periods
(``constraints/func.sdc``) and laid out with the release flow and
``flow/config_1p.mk`` in ``build/1p``: a core of 4,230 sites by 357 rows,
the release macro rows, word registers at the capture banks' pins
(``flow/1p/post_global_place.tcl``), a later clock at the capture banks
(``flow/1p/clock_balance.tcl``) and 1 nF of decoupling. Every layout figure
below was taken at 8 threads. The working runs were made in the working
checkout with the derivative's files not yet committed (after commit
8d5d0b2 for sections 1 to 3, after b2b6f5f for sections 4 and 5). The
settings of the last of them, p1_final_2, were committed unchanged by
fed3532, and run release_1_6 rebuilt the same layout (DEF sha256
cdc730118920) from a clean checkout.

1. First synthesis and cell budget (run ``p1_synth_1``)
=======================================================

The change replaces the two-port capture banks by single-port ones, each
behind a port unit (``sqm_cap_port``), and brings the divider's phase bit
out to the ports. Review M-2 allowed about 250 cells for it.

.. table:: First synthesis against release 1.3

   ===================  ===========  ===========  ========
   Figure               Release 1.3  Derivative   Change
   ===================  ===========  ===========  ========
   Cells                32,213       32,449       +236
   Cells, no buffers    30,689       30,915       +226
   Flops                7,108        7,175        +67
   Area with SRAMs      1,428,593    1,291,912    -136,681
   SRAM area            833,779      691,919      -141,860
   Cell area            594,814      599,993      +5,179
   ===================  ===========  ===========  ========

The 67 flops are the two 32-bit word registers, the two read flags and the
phase bit, which the release layouts leave out because nothing read it. The
budget held with 14 cells to spare, and the bench gave SNAP_CYCLES 4,657 on
the workload run, as release 1.3.

2. Floorplan check against the 52% band (runs ``p1_place_1``, ``p1_place_2``)
=============================================================================

The first outline took 4,230 sites by 358 rows from the plan's estimate.
The floorplan check on its global placement measured the start area, and
the second outline took one row off.

.. table:: Floorplan check of the two outlines

   ====================  ==============================  ==============================  ==============
   Item                  p1_place_1 (358 rows)           p1_place_2 (357 rows)           Target
   ====================  ==============================  ==============================  ==============
   Core                  2,030.40 x 1,353.24 um (1.500)  2,030.40 x 1,349.46 um (1.505)  1.50 +- 0.01
   Die                   2,818,549 um2                   2,810,798 um2                   2,840,000
   Starting utilization  51.88%                          52.03%                          52.0 +- 0.5
   Rows                  1,881,939 um2, 38.98% filled    1,874,264 um2, 39.14% filled    reported
   ====================  ==============================  ==============================  ==============

Both pass. The second is nearer the band's middle, at 1,425,573 um2 of start
area, of which the change takes 1,967 um2 (review M-3). The pin windows of
the second are 925.3 um west, 769.0 um north and 411.0 um south, each
against at least 200 um.

3. First placement and global route (runs ``p1_place_2``, ``p1_place_3``)
=========================================================================

The first placement met every clock before the tree but clk, which missed
by 0.007 ns on one end with ideal clocks::

   Startpoint: u_cap1.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cap1_port.rd_word[14]$_DFFE_PP_
        1    0.011    0.083    6.732    6.732 ^ u_cap1.u_macro/A_DOUT[14]
        1    0.109    0.348    0.345    7.077 ^ max_cap2057/X (sg13g2_buf_2)
        1    0.030    0.410    0.596    7.673 ^ _46266_/Y (sg13g2_nor2b_1)
                                        -0.007   slack (VIOLATED)

The read takes 6.73 ns of access at the slow corner, and the rest went into
a 0.109 pF wire. Global placement had pulled the word registers toward the
FFT that reads them: bank 1's stood 300 to 700 um from the macro, in the
middle of the core (u_cap1_port.rd_word[14] at 649.0, 808.9 um, with the
macro's pins at y = 1,168 um). The registers and the two cells of their
enable now stand in the first two rows in front of their bit's output pin,
past the halo, after global placement (``flow/1p/post_global_place.tcl``, 256
cells moved). The long wire then runs from the register to the FFT, with a
whole clk period to the FFT's register, and the read path keeps its
margin.

.. table:: Placement and global route, worst setup slack by clock (ns)

   ========  =========================  ==================================
   Clock     p1_place_2, ideal clocks   p1_place_3, global route (hold)
   ========  =========================  ==================================
   clk       -0.007                     +0.458 (+0.039)
   clk_div2  +2.410                     +2.625 (+0.052)
   clk_div4  +4.243                     +4.046 (+0.058)
   aclk      +4.322                     +4.277 (+0.027)
   ========  =========================  ==================================

The figures of p1_place_3 are those of the final layout's global route (run
p1_final_2), which differs from p1_place_3 only by the capture banks' clock
buffers (section 4). Global routing ended without overflow::

   [INFO GRT-9011] Tightest area (1108.8, 720.0) (1137.6, 748.8) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.

The placed layout and the map of the global routes are shown below. The map
(``make doc/figures/usage_1p.png VARIANT=1p``) gives for each 7.2 um cell
of the router's grid the guides of its busiest signal layer over the tracks
that the router may fill there, scaled to the 99th percentile of the block.
The routes crowd in the correlator array of the west band, in the FFT
datapath between u_spec and the middle row, and in the metric engine of the
north band, as on the release 1.3 layout. The tightest area, at the west end
of u_work1, sits in the 60 um channel between the middle row and the FFT.
Nothing crowds at the capture banks.

.. image:: ../doc/figures/placed_1p.png
   :width: 400

.. image:: ../doc/figures/usage_1p.png
   :width: 400

4. First tree against the estimates (runs ``p1_final_1``, ``p1_final_2``)
=========================================================================

The specification (section 13.7) estimated the clk tree's latest sink at
about 1.82 ns before the delay cells at its root, from a reach of about
2,705 um against release 1.2's 2,840 um. The tree step's log gave:

.. table:: First tree before the delay cells at the roots (slow corner, ns)

   ========  ==========  ===========  ===================
   Clock     Earliest    Latest       Estimate, latest
   ========  ==========  ===========  ===================
   clk       1.585       1.883        about 1.82
   clk_div2  2.025       2.191        --
   clk_div4  2.396       2.555        --
   aclk      1.073       1.077        --
   ========  ==========  ===========  ===================

clk's latest sink came 0.06 ns later than estimated, as late as in release
1.2: the capture banks no longer take clk_div2, so clk's tree keeps its
release size. The delay cells then brought every tree into the window.

The first tree's clock table at both corners (``make 1p-first-tree``,
``runs/reports/clock_table_1p_first_tree.rst``) failed one item::

   FAIL crossing clk_div2 to clk slow: 0.601 ns over 0.600 ns from u_fft.capb_en$_DFF_PP0_/CLK to u_cap0.u_macro/A_CLK

The FFT's request registers sit on the latest clk_div2 leaves (2.655 ns,
derated late), and the tree builder had put the capture banks among the
earliest clk sinks (2.044 ns, derated early). The final layout of p1_final_1
gave 0.599 ns. A buffer in front of each bank's clock pin
(``flow/1p/clock_balance.tcl``, after the release trees and before the hold
repair of the bank's inputs) takes the banks about 0.1 ns later. It trades
slack that the read had to spare (0.95 ns) for crossing margin.

.. table:: Capture port before and after the bank clock buffers (slow corner, ns)

   ==============================================  ============  ============
   Figure                                          p1_final_1    p1_final_2
   ==============================================  ============  ============
   Bank clock arrival, u_cap0 and u_cap1 (late)    2.259, 2.306  2.387, 2.407
   Crossing clk_div2 to clk, first tree            0.601         within 0.6
   Crossing clk_div2 to clk, final                 0.599         0.489
   clk skew, final                                 0.550         0.440
   Read from the bank to the word register         +0.95         +0.86
   Bank input hold, fast corner                    +0.10         +0.10
   ==============================================  ============  ============

The arrivals, the read and the hold come from the layout tool's timer with
the hand-off extraction of each final layout, and the crossings and skews
from the clock table. Sign-off gives +0.890 ns for the read on p1_final_2.
The hold repair after the buffers padded the banks' inputs back to their
0.1 ns margin.

5. Closure by class (runs ``p1_final_2``, ``p1_signoff_2``)
===========================================================

The routed layout met setup in both modes with every clock and port budget.
The ECO stage found one class, hold in shift mode at the fast corner, and
closed it.

.. table:: Closure by class, worst slack (ns)

   ==========================================  ===============  ==============  ==================
   Class                                       Routed, before   After the ECO   Sign-off
                                               the ECO          stage           (p1_signoff_2)
   ==========================================  ===============  ==============  ==================
   Setup, func, clk                            +0.453           +0.453          +0.781
   Setup, func, clk_div2                       +2.600           +2.600          +3.211
   Setup, func, clk_div4                       +3.983           +3.983          +4.081
   Setup, func, aclk                           +4.254           +4.254          +4.187
   Setup, shift                                +3.447           +3.448          +3.304
   Hold, func (fast)                           +0.001           +0.001          +0.058
   Hold, shift (fast)                          -0.135           +0.006          +0.025
   Capture read, bank to word register         --               --              +0.890
   Capture request and enable into the banks   --               --              +4.072
   Word register to the FFT                    --               --              +6.167
   ==========================================  ===============  ==============  ==================

The routed and ECO figures are the layout tool's, which prices its own
extraction; sign-off's come from its extraction and timer. Every class
closed at its cause without an exception.

The clock table of the final layout (``runs/reports/clock_table_1p.rst``)
gives clk 2.140 to 2.580 ns (limit 2.7), clk_div2 up to 2.645 and clk_div4
up to 2.597 ns (limit 3.2), skews of 0.440, 0.434, 0.418 and 0.258 ns, and
0.489 ns on the worst crossing, clk_div2 to clk (limit 0.6).

6. Power and cells
==================

Sign-off gave 26.74 mW on the workload run at the typical corner (goal
29.0) and 39,423 placed standard cells (goal 40,000), against 27.09 mW and
39,721 for release 1.3 (run release_1_6 for both). The capture banks draw
little on the workload, which writes each bank once every 20,480 clk cycles
and reads it once, and the single-port banks about as much as the two-port
ones, as shown below from sign-off's power of each instance. The port units
with their word registers add 0.160 and 0.159 mW, and the flops, clock trees
and logic of the derivative come to 26.74 mW in all
(``runs/reports/power_groups_1p.txt``).

.. table:: Capture bank power on the workload run (typical corner, mW)

   ========  ===============================  ===========================
   Bank      Release 1.3 (two-port)           Derivative (single-port)
   ========  ===============================  ===========================
   u_cap0    0.0143                           0.0138
   u_cap1    0.0142                           0.0138
   ========  ===============================  ===========================

7. What was not done
====================

- The map of the global routes counts guides, not the router's own usage
  of each grid edge, so it shows where routes crowd and no overflow. The
  router's own congestion report gives the figures above.
- No other macro arrangement was tried: the release rows met every rule and
  closed at the first routing.
- The bank clock buffer was sized once (``sg13g2_buf_2``) and not swept.
