======================================
Manakin-SQM integration notes
======================================

1 Block
=======

Manakin-SQM is delivered as one hardened block, ``manakin_sqm``, for the
payload chip's top level in IHP SG13G2. The top receives the GDS, the final
netlist, the constraints of both modes, a LEF abstract and Liberty views at the
slow and fast corners that carry the clock latencies. The port list, register
map and memory windows are given in the interface specification (Manakin-SQM
interface specification). Until the first full pass is signed off, the
hand-off views are preliminary.

2 Clocks
========

The top must provide the clocks below. All functional clocks come from one
source, so every crossing inside the block is a timed synchronous path.

.. table:: Clocks at the block pins

   ==========  ==========  ===================================================================
   Pin         Period      Requirement at the top
   ==========  ==========  ===================================================================
   clk         8.500 ns    From the chip clock tree, balanced by the top at 2.7 ns with the
                           generator and the DAC interface
   aclk        17.000 ns   The top's divider of the same source, rising edges on clk's rising
                           edges, phase-aligned by the chip's divider reset
   scan_clk    40 ns       Test pin, shift mode only, held low in functional mode
   ==========  ==========  ===================================================================

clk and aclk must be stopped low in shift mode. The block's own dividers make
clk_div2 and clk_div4. The block's function does not depend on the parity of
aclk against the divided clocks, so the top need not align its divider reset
with rst_n.

The insertion delay from the block pin is at most 2.7 ns for clk at every
flop and macro, and at most 3.2 ns for the divided clocks. The block's
clock tree aims at 2.20 to 2.55 ns before derating on all four trees, and the
Liberty views give the latencies that the top balances against.

3 Resets
========

Both resets are asynchronous, active low, and released inside the block
through two-stage synchronizers. The top must keep each low for at least its
minimum length.

.. table:: Reset requirements

   =========  ================  =============================================================
   Reset      Minimum low time  Note
   =========  ================  =============================================================
   rst_n      16 clk cycles     The SRAM contents are undefined afterwards. Software must
                                reload twiddles and masks before it enables monitoring.
   aresetn    4 aclk cycles     Configuration and monitoring continue through it.
   =========  ================  =============================================================

4 Port timing
=============

The budgets below count from the mean clock arrival at the block's registers.

.. table:: Port budgets

   ==================  ==========  ============================================
   Ports               Clock       Budget
   ==================  ==========  ============================================
   ``tap_*``           clk         Input arrives 3.8 ns after clk
   ``alarm``           clk         Output required 4.3 ns before clk
   ``s_axi_*``         aclk        Input 8.0 ns after aclk, output 8.5 ns before
   ``scan_in``         scan_clk    Input 10 ns after scan_clk, shift mode
   ``scan_out``        scan_clk    Output 10 ns before scan_clk, shift mode
   ==================  ==========  ============================================

The sample tap is on the west edge, next to the signal generator. The AXI4-Lite
port, aclk, aresetn and ``alarm`` are on the north edge. The scan ports are on
the south edge.

5 Power and layers
==================

The block uses Metal1 to TopMetal1. Its supply pins are the vertical
TopMetal1 straps of VDD and VSS, and TopMetal2 is left to the chip. The top
must keep 5 um between TopMetal2 lines where one is wider than 5 um and they
run side by side for more than 50 um (the kit's TM2.bR rule), also in its
straps and rings over the block. The static IR-drop limit of 3% per rail is
shared between the levels, since their drops add. The block is signed off
with its own share measured from its TopMetal1 pins.

6 Scan
======

The block has eight scan chains of balanced length from ``scan_in[i]`` to
``scan_out[i]`` on scan_clk. In shift mode the top sets ``scan_mode`` and
``scan_en`` to 1 and stops clk and aclk. In functional mode both are 0,
``scan_clk`` and ``scan_in`` are held low, and ``scan_out`` is low.

7 Software sequence
===================

After rst_n, software loads the 256 twiddles and the 256 + N_TAPS mask words,
writes ``SNAPS``, ``EPOCHS`` and ``CTRL.CODE``, and then sets ``CTRL.ENABLE``.
Monitoring starts at the next epoch strobe. To read one interval's spectrum
and averages, software sets ``CTRL.HOLD``, waits for ``STATUS.HELD``, reads
the windows, and restarts by clearing and setting ``ENABLE``.

8 Hand-off views
================

``make handoff`` writes the views of the final routed layout to
``build/handoff`` and checks that each is present and complete. The Liberty
views are timing models of the functional mode, one per corner. Each is
written with only that corner's libraries loaded and with sign-off's
extraction of that corner, so that no view takes another corner's delays. The
input drivers are taken out of the constraints for the models, because the
top applies its own and a driver would otherwise be counted into every arc.
The views hold the files below.

.. table:: Hand-off views

   ===================================  =====================================================
   File                                 Content
   ===================================  =====================================================
   ``manakin_sqm.gds``                  Layout of the block, SRAMs merged
   ``manakin_sqm.lef``                  Abstract with the outline, every port as a pin, VDD
                                        and VSS as TopMetal1 pins, and Metal1 to TopMetal1
                                        blocked over the whole block
   ``manakin_sqm.v``                    Final netlist, without fill cells
   ``manakin_sqm_slow_1p08V_125C.lib``  Timing model at 1.08 V and 125 C
   ``manakin_sqm_fast_1p32V_m40C.lib``  Timing model at 1.32 V and -40 C
   ``manakin_sqm_typ_1p20V_25C.lib``    Timing model at 1.20 V and 25 C
   ``manakin_sqm_CORNER.spef``          Parasitics of the block at each of these corners
   ``manakin_sqm_func.sdc``             Functional mode constraints
   ``manakin_sqm_shift.sdc``            Scan shift mode constraints
   ===================================  =====================================================

The clk and aclk pins of each Liberty view carry their clock tree path as
``min_clock_tree_path`` and ``max_clock_tree_path``, which give the delay from
the pin to the block's registers and SRAM clock pins without derating, as a
function of the input slew. The top balances its clock tree against the
maximum. Note that the minimum of clk is set by the two divider flops next to
the clk pin (0.25 ns at the slow corner), while the other registers and the
SRAMs are reached from about 2.2 ns.

The scan ports appear in the views without arcs, because the models are of the
functional mode. Shift mode timing is covered by the block's own sign-off.

The SDC files of the views source the sign-off command's helper for the mean
clock arrival at the port registers, so the top reads them only where that
helper is installed.

Each input of the sample tap meets its port buffer at the pin, and ``alarm``
leaves a port buffer under its pin, so the block's part of each of these
nets is a short stub on Metal2 or Metal3. The LEF gives the partial antenna
figures of the stubs, which the top's antenna check must add to its own
wire. The largest over the tap and alarm pins are given below, from the
final layout of the run record "Pins and decoupling", beside those of the
first routed layout, whose registers stood where placement had pulled them.

.. table:: Partial antenna figures of the tap and alarm pins

   ==============================  ==================  ===========================================
   LEF figure                      Largest             First routed layout
   ==============================  ==================  ===========================================
   ``ANTENNAPARTIALMETALAREA``     2.21 um2 (alarm)    167.86 um2 (``tap_epoch``, Metal3 to Metal5)
   ``ANTENNAMAXAREACAR``           18.4 (Metal3)       1,389.8 (``tap_epoch``, Metal5)
   ``ANTENNAMAXSIDEAREACAR``       84.5 (Metal3)       6,259.2 (``tap_epoch``, Metal5)
   ==============================  ==================  ===========================================
