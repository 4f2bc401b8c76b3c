======================================
Manakin-SQM integration notes
======================================

1 Block
=======

Manakin-SQM is the signal quality monitor of the payload chip, delivered as
one hardened block, ``manakin_sqm``, in IHP SG13G2. It runs on clk at
117.6 MHz (8.500 ns), takes one sample of the transmitted baseband in every
clk cycle at its west edge, is configured and read over AXI4-Lite on aclk, and
drives a registered ``alarm``. The block is 2,148.40 x 1,438.84 um, holds
eight SRAM macros, and uses Metal1 to TopMetal1. TopMetal2 is left to the
chip.

Release 1.9 delivers six levels on four layouts, each laid out afresh from
its own synthesis: the 117.6 MHz grade (levels ``manakin_sqm`` and
``manakin_sqm_eco``, one layout), the 143.22 MHz grade (``manakin_sqm_143``,
clk 6.982 ns, section 13) in the same slot, the compact derivative
(``manakin_sqm_compact``, section 14) in a square slot of its own, and the
derivative with single-port capture banks (``manakin_sqm_1p`` and
``manakin_sqm_1p_eco``, one layout, section 16) in a 1.5:1 slot of its own.
Every level has the same function, register map and ``ID`` (0x53514D03).
The 117.6 MHz grade keeps the outline, pins and pin order of releases 1.2
and 1.3, so the top's routes to the block stay (Manakin-SQM signal quality
monitor, section 15). Sections 2 to 12 describe the 117.6 MHz grade unless
they say otherwise.

Figures taken from a layout are marked with the run and the DEF digest of
that layout, for example "(release_1_3, layout 2dd2215f4676)", and every
view names in its header the digest of the layout it was built from. The
goals of every layout are at most 40,000 placed standard cells, decap and
fill not counted, and 29.0 mW on sign-off's workload at the typical corner,
except the 143.22 MHz grade, whose goals are 42,000 cells and 35.3 mW. The
figures of the release 1.9 layouts are given in the README and the run
records, and the sign-off result in section 12.

2 Ports
=======

The ports, their sides and their budgets are shown below (Manakin-SQM
interface specification, section 1). Inputs and outputs on a clock are
sampled and launched on its rising edge. Each budget counts from the mean
clock arrival at the block's registers of that clock, and the hand-off SDC
files give that arrival as figures of each corner (section 3.2).

.. table:: Ports

   =======================================  ===  =====  ====  ========  ==========================================
   Ports                                    Dir  Bits   Side  Clock     Budget (functional mode)
   =======================================  ===  =====  ====  ========  ==========================================
   ``clk``                                  in   1      W     -         Clock, 8.500 ns
   ``rst_n``                                in   1      W     async     Core reset, active low (section 5)
   ``tap_i``, ``tap_q``                     in   12+12  W     clk       Input arrives 3.8 ns after clk
   ``tap_chip_a/b``, ``tap_epoch``          in   3      W     clk       Input arrives 3.8 ns after clk
   ``aclk``                                 in   1      N     -         Clock, 17.000 ns
   ``aresetn``                              in   1      N     async     AXI reset, active low (section 5)
   ``s_axi_*`` inputs                       in   79     N     aclk      Input arrives 8.0 ns after aclk
   ``s_axi_*`` outputs                      out  41     N     aclk      Output required 8.5 ns before aclk
   ``alarm``                                out  1      N     clk       Output required 4.3 ns before clk
   ``scan_clk``                             in   1      S     -         Clock, 40 ns, shift and capture modes
   ``scan_mode``, ``scan_en``               in   2      S     static    Mode select (section 4)
   ``scan_in``                              in   8      S     scan_clk  Shift mode, input 10 ns after scan_clk
   ``scan_out``                             out  8      S     scan_clk  Shift mode, output 10 ns before scan_clk
   =======================================  ===  =====  ====  ========  ==========================================

The hold budget of every input and output is 0 ns. The interface ignores
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and both ``prot`` buses, which
therefore reach no gate, and ``s_axi_wstrb`` must be 4'b1111. The block's
runs drive every input with sg13g2_buf_4, and load the tap inputs with 10 fF
and every other port with 20 fF. In shift mode every data port is timed
against scan_clk with 10 ns of input and output delay.

3 Clocks
========

3.1 Sources
-----------

The block takes three clocks and makes two more from clk, as shown below
(Manakin-SQM signal quality monitor, section 4.1).

.. table:: Clocks

   ==========  ======================  =========  ============================================================
   Clock       Source                  Period     Requirement at the top
   ==========  ======================  =========  ============================================================
   clk         chip clock tree         8.500 ns   Balanced by the top at 2.7 ns with the generator and the DAC
                                                  interface
   aclk        top's divider of the    17.000 ns  Rising edges on clk's rising edges, phase-aligned by the
               same source                        chip's divider reset (section 3.4)
   scan_clk    test pin                40 ns      Shift and capture modes, held low in functional mode
   clk_div2    block's divider of clk  17.000 ns  None, made inside the block
   clk_div4    block's divider of clk  34.000 ns  None, made inside the block
   ==========  ======================  =========  ============================================================

The insertion delay from the block pin is at most 2.7 ns for clk at every flop
and macro and at most 3.2 ns for the divided clocks, and the skew is at most
0.6 ns within each domain and on every crossing among clk, clk_div2, clk_div4
and aclk. Every such crossing is a timed synchronous path.

3.2 Latency at the block pins
-----------------------------

Each Liberty view carries the clock tree path of its clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path``, without derates and as a
function of the input slew. The figures at zero input slew are shown below
(release_1_3, layout 2dd2215f4676, ``make handoff VARIANT=eco``). They cover
every register and SRAM clock pin of the clock, except the two divider flops
(section 3.3).

.. table:: Clock tree paths of the views at zero input slew (ns)

   ========  =========  ==========  ==========  ==========  ==========
   Clock     Corner     Min rise    Max rise    Min fall    Max fall
   ========  =========  ==========  ==========  ==========  ==========
   clk       slow       2.099       2.465       2.169       2.455
   clk       typical    1.298       1.537       1.353       1.536
   clk       fast       0.861       1.019       0.890       1.014
   aclk      slow       2.301       2.370       2.448       2.512
   aclk      typical    1.446       1.492       1.541       1.582
   aclk      fast       0.983       1.017       1.029       1.060
   scan_clk  slow       2.582       3.403       2.507       3.271
   scan_clk  typical    1.609       2.128       1.590       2.065
   scan_clk  fast       1.069       1.420       1.070       1.390
   ========  =========  ==========  ==========  ==========  ==========

The port budgets count from the rising arrival at the register that is
nearest the mean arrival of its clock's registers, chosen at each corner
apart. Each hand-off SDC file gives that arrival as two figures, early and
late, with the 5% derates applied. They are shown below (release_1_3, layout
2dd2215f4676). Note that they come from the timer that sign-off runs, while
the Liberty views come from the layout tool's timer, and the two read the same
clock path about 1% apart on the release 1.0 layout (not measured again).

.. table:: Reference arrivals of the port budgets (ns, derated)

   ========  =========  ==============================================  =====  =====
   Clock     Corner     Reference register                              Early  Late
   ========  =========  ==============================================  =====  =====
   clk       slow       ``u_corr.g_tap[19].u_tap.hold0_q[16]``          2.211  2.553
   clk       typical    ``u_corr.g_tap[4].u_tap.hold0_q[23]``           1.371  1.590
   clk       fast       ``u_corr.g_tap[3].u_tap.hold0_i[12]``           0.907  1.055
   aclk      slow       ``u_axi.aw_full``                               2.241  2.541
   aclk      typical    ``u_axi.aw_addr[11]``                           1.407  1.602
   aclk      fast       ``u_axi.aw_addr[2]``                            0.954  1.086
   scan_clk  slow       ``scan_chain0_lockup0``                         2.980  3.356
   scan_clk  typical    ``scan_chain0_lockup0``                         1.836  2.074
   scan_clk  fast       ``scan_chain0_lockup0``                         1.233  1.394
   ========  =========  ==============================================  =====  =====

In shift mode the sink nearest the mean arrival of scan_clk is the lockup
latch of chain 0 at every corner, and its gate pin gives the reference.

The clock table of the routed database gives the insertion delay and skew at
every sink, with the 5% derates, as shown below for the slow corner (``make
clock-table VARIANT=eco``, release_1_3, layout 2dd2215f4676, hand-off
extraction). The divided clocks count from the clk pin.

.. table:: Insertion delay at the slow corner, derated (ns)

   ========  ========  ======  =====  ================
   Clock     Earliest  Latest  Skew   Limit of latest
   ========  ========  ======  =====  ================
   clk       2.063     2.589   0.526  2.7
   clk_div2  2.120     2.514   0.394  3.2
   clk_div4  2.128     2.518   0.390  3.2
   aclk      2.259     2.507   0.248  none
   ========  ========  ======  =====  ================

The worst crossing skew is 0.353 ns (clk to clk_div2), and 0.327 ns between
clk and aclk (aclk to clk), against 0.6 ns.

3.3 Balancing at the top
------------------------

The top balances clk and aclk at the block pins only. The divided clocks are
made and balanced inside the block from the clk pin, have no port paths, and
need nothing from the top.

* clk: the top treats the clk pin as a clock sink whose insertion delay is the
  view's clock tree path, so that its clock reaches the block's registers
  together with the generator and the DAC interface. The port budgets of the
  sample tap and of ``alarm`` count from the clk reference arrival above.
* aclk: the top delivers aclk to its pin with its rising edges together with
  those of clk at the clk pin, because the block times every crossing
  between the two as if both pins switched at the same instant. An offset
  between the pins adds directly to the skew of every clk to aclk crossing,
  which is 0.327 ns inside the block against the 0.6 ns target, and to the
  timing of those paths.
* scan_clk: in shift mode every chain is clocked from scan_clk through the
  block's own trees, and the top needs only the budgets of section 2.

The two divider flops ``u_clkrst.div2_q`` and ``u_clkrst.div4_q`` stand
beside the clk pin and drive only the clock muxes of clk_div2 and clk_div4.
Their clock pins are reached long before every other sink, so the views leave
them out of the clock tree paths and the top must not balance to them. Their
latency from the clk pin is shown below (release_1_3, layout 2dd2215f4676,
zero input slew, no derates).

.. table:: Latency of the divider flops from the clk pin (ns)

   =========  =============  =============
   Corner     Rise           Fall
   =========  =============  =============
   slow       0.243-0.246    0.295-0.299
   typical    0.152-0.155    0.189-0.192
   fast       0.103-0.104    0.125-0.127
   =========  =============  =============

In shift mode the same two flops are reached from scan_clk after 1.160 to
1.166 ns on the rising edge and 1.090 to 1.096 ns on the falling edge at the
slow corner. They hold their value there and are in no chain.

3.4 Phase of aclk
-----------------

aclk must be synchronous 2:1 with clk, with every rising edge of aclk on a
rising edge of clk, and the chip's divider reset aligns the top's divider to
that phase. Which of the two clk edges aclk takes does not matter, because the
AXI slave exchanges requests only with the register file on clk and no path
joins aclk to clk_div2 or clk_div4 (Manakin-SQM signal quality monitor,
section 4.1). The top therefore need not align its divider reset with rst_n.

If aclk rose anywhere else, for example on a falling edge of clk because its
divider was not aligned, the request, address, data and response flops
between the AXI slave and the register file would lose their timing. They
cross on timed paths without synchronizers, which would then have half the
time that they were timed for, or none for hold. Transfers could be lost or
corrupted without an error response, because nothing in the block detects
it.

4 Modes
=======

The block has two timed modes, named as in the SDC files and in sign-off,
and the capture mode of a scan test, which the top sets as shown below
(Manakin-SQM signal quality monitor, sections 4.3 and 4.4).

.. table:: Modes

   =======  =========  =======  ==============================================================
   Mode     scan_mode  scan_en  Clocks and other ports
   =======  =========  =======  ==============================================================
   func     0          0        clk, aclk running; ``scan_clk`` and ``scan_in`` held low
   shift    1          1        scan_clk at 25 MHz at most; clk and aclk stopped low
   capture  1          0        As shift; every register takes its functional next state
   =======  =========  =======  ==============================================================

To enter shift mode, the top stops clk and aclk low, sets ``scan_mode`` and
``scan_en`` to 1, and then runs scan_clk. The clock muxes must switch while
every clock is low, so that no clock takes a short pulse. In shift mode the
muxes put scan_clk on every domain, every clock gate opens, the dividers hold,
and the internal resets are held released. To return, the top stops scan_clk
low, sets both to 0, restarts clk and aclk, and applies rst_n for its minimum
time, because the chains leave every flop at the value shifted in. The SRAM
contents must then be taken as undefined, as after every rst_n.
``scan_out`` is low in functional mode.

Capture mode is entered from reset and left into reset in the same way, with
every clock stopped low when ``scan_mode`` changes. In it every domain takes
the rising edge of scan_clk, ``rst_n`` and ``aresetn`` have no effect, and
register and window transfers complete on scan_clk in the fixed number of
cycles that the interface specification gives (Manakin-SQM interface
specification, section 6). Capture mode is not timed (section 12).

5 Resets
========

Both resets assert asynchronously, are active low, and are released inside
the block through two-stage synchronizers on their own clocks, as shown below
(Manakin-SQM signal quality monitor, section 4.2).

.. table:: Resets

   =========  ================  =========================================  ======================================
   Reset      Minimum low time  Clears                                     Effect alone
   =========  ================  =========================================  ======================================
   rst_n      16 clk cycles     Divider, clk, clk_div2 and clk_div4        Monitoring stops. The AXI slave stays
                                logic, configuration, verdicts, alarm      alive, answers SLVERR to transfers
                                                                           that it takes before its readies fall
                                                                           and to accepted ones that had not
                                                                           completed in the core, and accepts
                                                                           none after that. The SRAM contents
                                                                           become undefined.
   aresetn    4 aclk cycles     AXI slave only                             Configuration and monitoring continue
   =========  ================  =========================================  ======================================

The release order inside the block is fixed. The synchronized rst_n releases
the divider and the clk domain, and the clk_div2 and clk_div4 domains then
leave reset on two edges of their own clocks. The core is ready 16 clk cycles
after its release, and the AXI slave accepts transfers once that flag has
crossed to aclk, at most 40 clk cycles after rst_n rises. The readies change
only just after aclk edges: after rst_n falls they fall at the second aclk
edge, or the third where rst_n falls inside the capture window of the first.
The top may assert and release the two resets in any order and at any time,
in any phase of aclk and with any transfer on the channels. The minimum low times count cycles of running clocks,
so clk must run while rst_n is low and aclk while aresetn is low.

A reset may also meet a transfer at any point. With rst_n, a transfer that
the slave takes before its readies fall completes with SLVERR, and one that
it had accepted before completes with SLVERR unless the core had completed
it; one that the core answered in the last clk cycle before rst_n fell gets
that answer or SLVERR. The master and the slave always see the same
handshake. With aresetn alone, a transfer in
flight is dropped whole or completed whole in the core and gets no response
(Manakin-SQM interface specification, section 2). The flops that carry a
request or an answer between aclk and clk, and the slave's flops that feed
the request, change only at clock edges, from the reset registered on their
own clock, so a reset never makes the core execute a write with another
address or other data, and never leaves a write that the slave answered with
SLVERR in effect after the reset. Earlier releases can, and section 17 gives
their workaround.

6 Scan
======

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on scan_clk, with the
lengths and lockup latches shown below (release_1_3, layout 2dd2215f4676).
Each ``scan_out`` is driven by the last flop of its chain through an AND gate
with ``scan_mode``.

.. table:: Scan chains

   =====  =====  ===========================  ========================  ===============
   Chain  Flops  Functional domains in order  Lockup latch              Position
   =====  =====  ===========================  ========================  ===============
   0      888    aclk, clk                    ``scan_chain0_lockup0``   before flop 159
   1      888    clk                          none
   2      888    clk                          none
   3      888    clk                          none
   4      887    clk, clk_div4                ``scan_chain4_lockup0``   before flop 842
   5      887    clk_div4                     none
   6      887    clk_div4, clk_div2           ``scan_chain6_lockup0``   before flop 653
   7      887    clk_div2                     none
   =====  =====  ===========================  ========================  ===============

Each lockup latch is an sg13g2_dllrq_1 and stands where the chain passes from
one functional tree to the next, so flop 0 is the first behind ``scan_in``.

A full load therefore takes 888 scan_clk cycles. The two divider flops and
the first stage of each reset synchronizer are in no chain. The chains are
ordered by placement, so their order changes with the layout.

7 Power and layers
==================

The block's supply pins are its vertical TopMetal1 straps of VDD and VSS,
which the LEF gives as pins on TopMetal1, as shown below (release_1_3,
layout 2dd2215f4676).

.. table:: Supply straps of the LEF

   ====  =========================  =====  =======  =================================
   Net   Full-height straps         Width  Pitch    First and last strap (x, um)
   ====  =========================  =====  =======  =================================
   VDD   28                         3.2    75.6     65.18 and 2,106.38
   VSS   28                         3.2    75.6     27.38 and 2,068.58
   ====  =========================  =====  =======  =================================

VDD and VSS straps therefore alternate every 37.8 um across the block. Inside,
the grid is Metal1 followpins joined to the TopMetal1 straps by via stacks,
with Metal5 straps over each SRAM crossing its Metal4 supply bars
(Manakin-SQM signal quality monitor, section 7). The top connects its
TopMetal2 grid to the block with TopVia2 wherever its straps cross the
block's TopMetal1 straps, anywhere along their height. The top must keep
5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for more than 50 um (the kit's TM2.bR rule), in its straps and rings
over the block too.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The block's own static drop, fed from every TopMetal1 strap,
is 0.05% (0.59 mV) on VDD and 0.03% (0.41 mV) on VSS at 27.09 mW, the power
of the sign-off workload at the typical corner (release_1_3, layout
2dd2215f4676).

The LEF blocks Metal1 to TopMetal1 over the whole block, so the top routes
over it on TopMetal2 alone and reaches only the pins, which lie on Metal2
(north and south) and Metal3 (west) at the die edge.

8 Antenna figures
=================

The LEF gives each pin the antenna figures of its net inside the block: the
partial metal and cut areas on each layer, the gate and diffusion areas that
the net reaches, and its cumulative ratios, which take no diode credit. The
ranges over the bits of each port are shown below (release_1_3, layout
2dd2215f4676).

.. table:: Antenna figures of the LEF

   =======================  ==============  ==============  ==============  ==============
   Ports                    Gate area um2   Diff area um2   Max area ratio  Max side ratio
   =======================  ==============  ==============  ==============  ==============
   ``tap_i``, ``tap_q``     0.181           -               14.6            67.6
   ``tap_chip_a/b``         0.181           -               13.7            63.4
   ``tap_epoch``            0.181           -               14.6            67.6
   ``s_axi_*`` inputs       0.109-0.181     -               58.5            265.4
   ``scan_*`` inputs        0.181-0.725     -               32.9            149.8
   clocks and resets        0.213-0.725     -               16.7            75.3
   outputs                  -               0.632-1.414     -               -
   =======================  ==============  ==============  ==============  ==============

Each input of the sample tap meets its port buffer at the pin, and ``alarm``
leaves a port buffer under its pin, so the block's part of each of these
nets is a short stub on the pin's layer. The LEF gives it a partial metal
area of at most 2.11 um2 on Metal3 for the tap inputs and 2.21 um2 on Metal2
for ``alarm``. In the first routed layout, where placement had pulled the
registers away from the pins, ``tap_epoch`` had 167.86 um2 on Metal3 to
Metal5 and a ratio of 1,389.8 on Metal5 (run record "Pins and decoupling").

The block's own antenna check passes on its routed wires (release_1_3). The
top's antenna check must read these figures from the LEF and add its own wire
to each pin.

9 Metal density
===============

The block carries no metal fill. The kit's density deck (``make
handoff-density``, with ``VARIANT=eco``, ``VARIANT=143`` or
``VARIANT=compact`` or ``VARIANT=1p``) gives the densities below over the
block's area, against the kit's global limits, for every released layout:
release 1.2 (run release_1_2, layout 9cf89d34486c), release 1.3 (run
density_1_3 on the release 1.3 layout 2dd2215f4676), the 143.22 MHz grade
(run grade_check, layout 224192ae15d6), the compact derivative (run
compact_1, layout 4b098c8538b2) and the single-port derivative (run
p1_density_1, layout cdc730118920).

.. table:: Density of the block

   =========  ===========  ===========  ===========  ===========  ===========  =============
   Layer      Release 1.2  Release 1.3  143.22 MHz   Compact      Single-port  Kit's limits
   =========  ===========  ===========  ===========  ===========  ===========  =============
   Activ      33.9%        33.95%       33.94%       34.26%       33.74%       35% to 55%
   GatPoly    23.6%        23.55%       23.56%       20.14%       23.46%       15% at least
   Metal1     29.4%        29.41%       29.40%       31.39%       29.96%       35% to 60%
   Metal2     14.6%        14.62%       14.49%       18.17%       13.60%       35% to 60%
   Metal3     16.1%        16.14%       16.16%       20.47%       15.21%       35% to 60%
   Metal4     16.9%        16.94%       16.87%       21.30%       15.97%       35% to 60%
   Metal5     6.7%         6.69%        6.69%        8.55%        6.61%        35% to 60%
   TopMetal1  8.4%         8.42%        8.42%        8.35%        8.48%        25% to 70%
   TopMetal2  0%           0%           0%           0%           0%           25% to 70%
   =========  ===========  ===========  ===========  ===========  ===========  =============

The deck finds windows of 800 x 800 um below the local minimum of 25% on
each of Metal2 to Metal5 (15 windows each) on every layout, and on Metal1
one window on release 1.2 (22.9%, in the south-east corner of the block)
and release 1.3, and two on the grade. On the compact derivative the deck
finds 8 or 9 such windows on each of Metal2 to Metal5 and none on Metal1,
and on the single-port derivative 15 on each of Metal2 to Metal5 and two on
Metal1. The top must
therefore fill Activ and Metal1 to TopMetal2 over the block's area in the
chip's GDS, with the kit's fill rules and clear of the block's shapes, and
run the density deck on the chip. The fill goes into the merged GDS after
routing, so the obstructions of the LEF do not stand in its way.

10 Software sequence
====================

After rst_n, software loads the 256 twiddles and the 256 + N_TAPS mask words,
writes ``SNAPS``, ``EPOCHS`` and ``CTRL.CODE``, and then sets
``CTRL.ENABLE`` (Manakin-SQM interface specification, sections 3 and 4).
Monitoring starts at the next epoch strobe. To read one interval's spectrum
and averages, software sets ``CTRL.HOLD``, waits for ``STATUS.HELD``, reads
the windows, and restarts by clearing ``ENABLE``, waiting for ``STATUS.BUSY``
to read 0 and setting ``ENABLE`` again. A write that sets ``ENABLE`` while
``BUSY`` is still 1 gets SLVERR and changes nothing. The memory
windows answer SLVERR while ``STATUS.BUSY`` is 1, and the SRAM contents are
undefined after every rst_n, so twiddles and masks must be loaded again after
each one. N_TAPS reads 24 from the ``N_TAPS`` register.

Every level of release 1.9 reads ``ID`` 0x53514D03 (version 3) and has the
full register map, ``ALARM_MASK`` (0x0040, RW) and ``ALARM_LOG`` (0x0044,
RW1C) included (Manakin-SQM interface specification, section 3). Earlier
releases give other versions and carry errata, and releases 1.0 to 1.2 answer
SLVERR at the offsets of both registers. Software that serves several
releases reads ``ID`` first and follows section 17.

A failing interval drives ``alarm`` only until the next verdict of its kind,
so software that polls ``STATUS`` can miss it. ``ALARM_LOG`` keeps one bit for
each verdict, set whenever that verdict drives ``alarm`` to 1 and cleared by
writing 1 to it. A bit of ``ALARM_MASK`` keeps its verdict off ``alarm`` and
out of the log. A write to it is accepted at any time, enabled or not, and
acts at the alarm's next load, so setting a mask bit lowers an alarm that
stands on that verdict alone. Both registers are cleared by rst_n only, and
the enabling write and aresetn leave them as they are (Manakin-SQM signal
quality monitor, section 2.9).

11 Hand-off views
=================

The views of each level are built by ``make handoff VARIANT=NAME`` from its
level's layout and checked, and ``make views VARIANT=NAME`` copies the text
views into the level's folder of the repository, where the level's sign-off
compares them with a fresh build. The two levels of one layout have views of
their own built from the same layout. The variants, layouts and folders are
shown below.

.. table:: Views of each level

   =======================  =======  ==========================  ===========================  ==================
   Level                    NAME     Layout                      Views built in               Committed in
   =======================  =======  ==========================  ===========================  ==================
   ``manakin_sqm``          main     ``build/eco/final``         ``build/main/handoff``       ``views/``
   ``manakin_sqm_eco``      eco      ``build/eco/final``         ``build/eco/handoff``        ``views/eco/``
   ``manakin_sqm_143``      143      ``build/143/final``         ``build/143/handoff``        ``views/143/``
   ``manakin_sqm_compact``  compact  ``build/compact/final``     ``build/compact/handoff``    ``views/compact/``
   ``manakin_sqm_1p``       1p       ``build/1p/final``          ``build/1p/handoff``         ``views/1p/``
   ``manakin_sqm_1p_eco``   1p_eco   ``build/1p/final``          ``build/1p_eco/handoff``     ``views/1p_eco/``
   =======================  =======  ==========================  ===========================  ==================

The frozen sources still build the release 1.2 layout into ``build/final``,
which sign-off reads as the reference of the slot of the 117.6 MHz grade. It
is not delivered. Every level's views hold the files below.

.. table:: Hand-off views

   ========================================  ===================================================  ==========
   File                                      Content                                              Committed
   ========================================  ===================================================  ==========
   ``manakin_sqm.gds``                       Layout of the block, SRAMs merged                    no
   ``manakin_sqm.v``                         Final netlist, without fill cells                    no
   ``manakin_sqm_CORNER.spef``               Parasitics at each corner                            no
   ``manakin_sqm.lef``                       Outline, pins on their edges with antenna figures,   yes
                                             VDD and VSS on TopMetal1, obstructions
   ``manakin_sqm_MODE_CORNER.sdc``           Constraints of each mode at each corner              yes
   ``manakin_sqm_MODE_CORNER.lib``           Timing view of each mode at each corner              yes
   ========================================  ===================================================  ==========

MODE is ``func`` or ``shift`` and CORNER is ``slow_1p08V_125C``,
``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The SPEF files take one extraction
of the routed database with the flow's rules, with every capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast one, as sign-off forms its
maximum and minimum RC corners.

The SDC files are the block's own mode files with every clock reference
written out as figures of the corner, so they read in a timing session that
has only the views and the kit's libraries. ``make handoff`` reads each one in
such a session, fails on any error or warning there, and requires the same
slack at every port path as the block's own files give on the same layout,
within 1 ps. The SDC
files name the inner pins of the divided clocks, so they are read with the
netlist. They keep the block's input drivers and loads.

Each Liberty view is written with only its corner's libraries loaded, from
its SDC file without the ``set_driving_cell`` lines, so that no driver is
counted into the arcs. The functional views time the sample tap and ``alarm``
against clk and the AXI ports against aclk. The shift views time
``scan_in`` and ``scan_out``, and every other data port, against scan_clk and
carry scan_clk's clock tree path. The SRAMs have no fast view at -40 C, so
the fast views take their -55 C one.

12 Limits and open items
========================

The following limits and open items stand in release 1.9.

* Each level is signed off by its own configuration on its layout, the two
  levels of the 117.6 MHz grade on one layout and the two of the single-port
  derivative on another. The README and the run records give the results.
* Only the functional and shift modes are timed. A capture cycle of a scan
  test, with ``scan_mode`` at 1 and ``scan_en`` at 0, is specified and
  tested at the ports (section 4) but not constrained.
* The hand-off SPEF comes from the layout tool's extraction, not from
  sign-off's, and the Liberty views from the layout tool's timer. On the
  release 1.0 layout the clock figures of the views and of the SDC files
  were about 1% apart; that comparison was not made again on this layout.
* The SDC files carry no common path credit between a launching register and
  the reference register. The block's own timing gives none on port paths
  either.
* The block has no metal fill and is under the kit's density minimums on every
  metal layer, as measured on the release 1.2, release 1.3, 143.22 MHz,
  compact and single-port layouts (section 9).
* Releases 1.0 to 1.8 carry the errata of section 17, each with its
  workaround where software or the system has one. ``ID`` version 3 does not
  tell release 1.9 from releases 1.7 and 1.8, whose levels carry five and one
  of them.

13 The 143.22 MHz grade
=======================

13.1 Slot, views and figures
----------------------------

The 143.22 MHz grade (level ``manakin_sqm_143``) is the function of the
117.6 MHz grade at clk = 6.982 ns (14 x 10.23 MHz, rounded down) for a
payload whose chip clock is 143.22 MHz. It goes into the same slot: the
outline (2,148.40 x 1,438.84 um), the pins, their layers and their order are
those of the release 1.3 LEF, which the grade's flow takes as its pin
placement, and sign-off holds them to those of the 117.6 MHz layout. The
top's routes to the block stay. The RTL is that of the 117.6 MHz grade, and
``ID`` reads 0x53514D03 on both grades.

``make VARIANT=143 final`` builds the grade's layout into ``build/143/final``
and ``make handoff VARIANT=143`` its views into ``build/143/handoff``; the text
views are committed in ``views/143/`` with the same names, modes and corners
as those of section 11. The figures below come from the layout with the
digest 224192ae15d6, built by run grade_check and again, byte for byte, by
the release run release_1_4 (commit 368936c).

13.2 Clocks and port budgets
----------------------------

.. table:: Clocks of the 143.22 MHz grade

   ==========  ======================  =========  ======================================================
   Clock       Source                  Period     Requirement at the top
   ==========  ======================  =========  ======================================================
   clk         chip clock tree         6.982 ns   Balanced by the top at 2.7 ns, as for the other grade
   aclk        top's divider of the    13.964 ns  Rising edges on clk's rising edges (section 3.4)
               same source
   scan_clk    test pin                40 ns      As for the other grade
   clk_div2    block's divider of clk  13.964 ns  None, made inside the block
   clk_div4    block's divider of clk  27.928 ns  None, made inside the block
   ==========  ======================  =========  ======================================================

The port budgets are the same in nanoseconds as those of section 2, since the
generator, the top's AXI interconnect and the alarm's receiver are the same
cells and wires. They count from the clock's reference arrival at the
block's registers, which the grade's SDC files give as figures of each
corner: clk 2.2504 / 2.5587 ns (early / late) at the slow corner and
0.9004 / 1.0336 ns at the fast one, aclk 2.3648 / 2.6714 ns and
1.0084 / 1.1435 ns. The time left inside the block is therefore about
2.1 ns for ``alarm`` and 2.2 ns for ``tap_*`` (Manakin-SQM signal quality
monitor, section 11.2).

13.3 Latency at the block pins
------------------------------

The clock tree paths of the grade's views at zero input slew are shown
below (grade_check, layout 224192ae15d6), with the same coverage as in
section 3.2.

.. table:: Clock tree paths of the grade's views at zero input slew (ns)

   ========  =========  ==========  ==========  ==========  ==========
   Clock     Corner     Min rise    Max rise    Min fall    Max fall
   ========  =========  ==========  ==========  ==========  ==========
   clk       slow       2.157       2.482       2.220       2.505
   clk       typical    1.325       1.539       1.378       1.556
   clk       fast       0.860       1.004       0.895       1.016
   aclk      slow       2.436       2.501       2.633       2.696
   aclk      typical    1.533       1.578       1.655       1.697
   aclk      fast       1.040       1.073       1.104       1.134
   ========  =========  ==========  ==========  ==========  ==========

aclk reaches its registers about 0.13 ns later than on the release 1.3
layout at the slow corner, inside the same window; the top balances to the
view of the grade it builds. The divider flops are reached 0.254 to 0.257 ns
(rise) and 0.306 to 0.311 ns (fall) after the clk pin at the slow corner,
and the views leave them out as in section 3.3.

13.4 Function, throughput and software
--------------------------------------

The function is the same cycle for cycle, so every figure in cycles holds:
a snapshot every 5,120 clk_div2 cycles (71.5 us at this grade, 87.0 us at
117.6 MHz) and the alarm within 600 clk_div4 cycles of an interval's close
(16.8 us, against 20.4 us). Both grades read the same ``SNAP_CYCLES`` and
``LATENCY`` on the testbench.

The taps are one sample apart and a sample is one clk cycle, so the
correlation shape and the spectrum bins scale with the sample rate: a clean
signal gives 73/128 of the peak at tap C +- 6 here against 61/128 at
117.6 MHz, and a spectrum bin is 279.7 kHz wide against 229.7 kHz. The chip
and spectrum masks are therefore loaded for each grade. ``ID`` is the same
on both, so software takes the grade from the payload's configuration and
loads the masks that belong to it (Manakin-SQM signal quality monitor,
section 11.3). Every other step of section 10 is the same.

13.5 Sign-off of the grade
--------------------------

``signoff/manakin_sqm_143.toml`` includes the grade's locked limits, judges
the grade's copy of the sources, its synthesis and its layout, and keeps the
ports, pins, pin order and outline of the 117.6 MHz layout. ``make signoff``
signs it off after the two levels of the 117.6 MHz grade, with the
project's own checks and the clock slew check. The README and the run
records give the result.


14 The compact derivative
=========================

14.1 Slot, pins and views
-------------------------

The compact derivative (level ``manakin_sqm_compact``) is the function of
the 117.6 MHz grade for a chip whose floorplan offers the monitor a square
slot. Its ports, their directions and their edges are those of the
117.6 MHz layout, which sign-off holds as a frozen interface; its outline,
pin positions and pin order are its own. ``ID`` reads 0x53514D03.

.. table:: Slot of the derivative

   ====================  ==============================================================
   Item                  Value
   ====================  ==============================================================
   Die                   1,571.92 x 1,571.14 um (2,469,706 um2), origin at the lower left
   Core                  1,551.84 x 1,549.80 um from 10.08, 11.34 um
   West pins             ``tap_*``, clk and rst_n, from y = 251.1 to 1,318.1 um
                         (clk at y = 784.6 um)
   North pins            ``s_axi_*``, aclk, aresetn and alarm, from x = 715.6 to
                         1,561.9 um (aclk at x = 1,441.4 um)
   South pins            scan, from x = 1,172.5 to 1,561.9 um
   Supply                VDD and VSS on the TopMetal1 straps, 75.6 um pitch
   ====================  ==============================================================

Pins are drawn on Metal2 (north and south edges) and Metal3 (west edge), as
on the other layouts, and their exact shapes are given in the derivative's
LEF. ``make VARIANT=compact final`` builds the layout into
``build/compact/final`` and ``make handoff VARIANT=compact`` its views into
``build/compact/handoff``; the text views are committed in
``views/compact/`` with the same names, modes and corners as those of
section 11.

The clocks and port budgets are those of section 3.1 and section 2. The
budgets count from the clock's reference arrival at the block's registers,
which the derivative's SDC files give as figures of each corner: clk
2.2223 / 2.5241 ns (early / late) and aclk 2.2271 / 2.5073 ns at the slow
corner.

14.2 Latency at the block pins
------------------------------

The clock tree paths of the derivative's views at zero input slew are shown
below, from the layout with the digest 4b098c8538b2.

.. table:: Clock tree paths of the derivative's views at zero input slew (ns)

   ========  =========  ==========  ==========  ==========  ==========
   Clock     Corner     Min rise    Max rise    Min fall    Max fall
   ========  =========  ==========  ==========  ==========  ==========
   clk       slow       2.114       2.432       2.236       2.532
   clk       typical    1.308       1.515       1.394       1.585
   clk       fast       0.867       1.010       0.916       1.048
   aclk      slow       2.286       2.350       2.446       2.499
   aclk      typical    1.424       1.467       1.529       1.563
   aclk      fast       0.958       0.987       1.013       1.038
   ========  =========  ==========  ==========  ==========  ==========

The derivative's trees sit in the same window as those of release 1.3, so a
top that balances clk and aclk for release 1.3 meets the derivative's
latencies within about 0.1 ns. It balances to the views of the derivative
that it builds.

14.3 Sign-off of the derivative
-------------------------------

``signoff/manakin_sqm_compact.toml`` includes the derivative's locked limits
(the 117.6 MHz limits with a die of at most 2,480,000 um2), judges the
derivative's copy of the sources, its synthesis and its layout, and keeps
the ports of the 117.6 MHz layout. ``make signoff`` signs it off after the
two grades, with the project's own checks: clock table, clock slew, scan
shift, reset X check, both floorplan checks, hand-off and TopMetal2 checks,
every endpoint with both cell libraries and the tree levels. Its goals are
those of the 117.6 MHz grade (section 1).

15 Cell library revisions
=========================

The kit's standard-cell library (revision 0.1.4, in the kit's own folder)
and the flow platform's copy of it (revision 0.1.3) differ in their delay
tables, and the platform's copy is faster on long paths. The layout flow,
synthesis, the final repair stage and the hand-off views read the kit's
library, while sign-off, the clock table and the clock slew check read the
platform's copy. The SRAM views are the kit's in every case. The revision
behind each view and each figure that the top uses is given below.

.. table:: Library revision of each view and figure

   ===============================================  ============================  =================
   View or figure                                   Made by                       Cell library
   ===============================================  ============================  =================
   Liberty views, clock tree paths (sections 3.2,   ``flow/handoff_lib.tcl``      kit's, 0.1.4
   13.3, 14.2)
   SDC views, reference arrivals and port paths     ``flow/handoff_sdc.tcl``      kit's, 0.1.4
   SPEF views                                       ``flow/handoff_spef.tcl``     none (extraction)
   LEF views, antenna figures                       ``flow/handoff_lef.tcl``      none
   Clock table, insertion delay and skew            ``scripts/clock_table.tcl``   platform's, 0.1.3
   Clock slew                                       ``scripts/clock_slew.tcl``    platform's, 0.1.3
   Sign-off figures (slack, power, clocks)          sign-off                      platform's, 0.1.3
   Layout, trees and repair                         the layout flow               kit's, 0.1.4
   ===============================================  ============================  =================

Every endpoint of each released layout was timed in both modes at both
corners with each library, with sign-off's parasitics of the release run
release_1_6 (``make release-endpoints``, ``make grade-endpoints``, ``make
compact-endpoints`` and ``make 1p-endpoints``; reports
``runs/reports/endpoints*.rst``). The worst slack of each configuration is
given below, with sign-off's own figure.

.. table:: Worst slack of each configuration with each cell library (ns)

   ======================  ==========  ==========  ==========  ==========  ===============
   Configuration           Setup,      Setup,      Hold,       Hold,       Sign-off,
                           0.1.3       0.1.4       0.1.3       0.1.4       setup / hold
   ======================  ==========  ==========  ==========  ==========  ===============
   Release 1.2             +1.306      +0.980      +0.048      +0.017      +1.306 / +0.048
   Release 1.3             +1.308      +0.980      +0.048      +0.006      +1.308 / +0.048
   143.22 MHz grade        +0.638      +0.344      +0.028      -0.006      +0.638 / +0.028
   Compact derivative      +1.003      +0.597      +0.045      +0.011      +1.003 / +0.045
   Single-port derivative  +0.781      +0.372      +0.025      -0.001      +0.781 / +0.025
   ======================  ==========  ==========  ==========  ==========  ===============

Setup is the worst of functional mode at the slow corner, in every case on
the correlator's accumulate loop. Hold is the worst of both modes, in every
case shift mode at the fast corner. With the platform's copy, which
sign-off reads, every configuration meets both. With the kit's library the
143.22 MHz grade misses hold by up to 0.006 ns on 18 AXI input port paths
in shift mode at the fast corner (for example ``s_axi_wdata[15]`` into
``u_axi.w_data[15]``), and the single-port derivative by up to 0.001 ns at
three AXI registers behind input ports (``u_axi.w_data[25]``,
``u_axi.w_data[22]``, ``u_axi.s_axi_bvalid``), against scan_clk, where the
flow's hold margin of -0.001 ns ends the repair. Sign-off's figures of
+0.028 and +0.025 ns are the ones signed off, and a top that times these
layouts with the kit's library must give those inputs 0.006 ns (grade) or
0.001 ns (derivative) more hold at the pins.

The release 1.9 layouts were timed the same way with sign-off's
parasitics of run release_1_9, as shown below.

.. table:: Worst slack of each release 1.9 layout with each cell library (ns)

   ======================  ==============  ==========  ==========  ==========  ==========
   Layout                  DEF sha256      Setup,      Setup,      Hold,       Hold,
                                           0.1.3       0.1.4       0.1.3       0.1.4
   ======================  ==============  ==========  ==========  ==========  ==========
   117.6 MHz grade         f2386da56e51    +0.942      +0.577      +0.041      +0.012
   143.22 MHz grade        adf63837f917    +0.690      +0.371      +0.039      +0.009
   Compact derivative      fd0f30a19997    +0.955      +0.571      +0.042      +0.003
   Single-port derivative  c290298f7f52    +0.849      +0.552      +0.015      -0.025
   ======================  ==============  ==========  ==========  ==========  ==========

With the kit's library the single-port layout of release 1.9 misses hold at
18 endpoints in shift mode at the fast corner: 17 registers of the sample
tap unit, worst ``tap_q[11]`` into ``u_tap.port_q[11]`` by
0.025 ns, and ``s_axi_wdata[20]`` into ``u_axi.w_data[20]`` by 0.004 ns.
Sign-off's library meets them (worst hold +0.015 ns on the layout), and a
top that times this layout with the kit's library must give the sample tap
inputs 0.025 ns more hold at the pins in shift mode. The other three
layouts meet hold with both libraries.

The endpoint reports are timed in OpenROAD's own timer, the timer that
sign-off runs, on the layout's DEF, with the parasitics read ahead of the
constraints as sign-off reads them. Every endpoint then has sign-off's slack
within 0.5 ps in both modes at both corners. Up to release 1.5 the reports
were timed in the layout tool's timer, which differs from sign-off's in
three terms. It leaves pins held by case analysis out of a cell's output
slew, so the late slew at the scan clock muxes was 0.027 ns lower and paths
between two clocks read up to 0.014 ns more setup slack and 0.032 ns more
hold slack. It times the inputs of a gate that carry one signal as
switching together, which changed the hold slack of some short paths by up
to 0.146 ns. It also refers the port budgets to another register, with a
common path credit that sign-off does not give, which moved the port paths
by up to 0.15 ns in functional mode and 0.41 ns in shift mode. The worst
slacks of release 1.5's reports were therefore up to 0.022 ns above
sign-off's on setup and 0.013 ns on hold (review T-6). The top uses
sign-off's figures and the port paths of the reports of release 1.6, which
are the same, and the port paths of the earlier reports are withdrawn.

16 The single-port derivative
=============================

16.1 Slot, pins and views
-------------------------

The single-port derivative (levels ``manakin_sqm_1p`` and
``manakin_sqm_1p_eco``, one layout) is the function of the 117.6 MHz grade
with single-port capture banks, in a 1.5:1 slot 9.1% smaller than that
grade's. Its ports, their directions and their edges are those of the
117.6 MHz layout, which sign-off holds as a frozen interface; its outline,
pin positions and pin order are its own. ``ID`` reads 0x53514D03, and
software is that of the 117.6 MHz grade.

.. table:: Slot of the single-port derivative

   ====================  ==============================================================
   Item                  Value
   ====================  ==============================================================
   Die                   2,050.48 x 1,370.80 um (2,810,798 um2), origin at the lower left
   Core                  2,030.40 x 1,349.46 um from 10.08, 11.34 um
   West pins             ``tap_*``, clk and rst_n, from y = 222.7 to 1,148.0 um
                         (clk at y = 685.4 um)
   North pins            ``s_axi_*``, aclk, aresetn and alarm, from x = 1,271.5 to
                         2,040.5 um (aclk at x = 1,381.9 um)
   South pins            scan, from x = 1,629.4 to 2,040.5 um
   Supply                VDD and VSS on the TopMetal1 straps, 75.6 um pitch
   ====================  ==============================================================

Pins are drawn on Metal2 (north and south edges) and Metal3 (west edge), and
their exact shapes are given in the derivative's LEF. ``make VARIANT=1p
final`` builds the layout into ``build/1p/final``, and ``make handoff`` with
``VARIANT=1p`` and ``VARIANT=1p_eco`` builds the views of the two levels
from it (section 11), with the same names, modes and corners.

The clocks and port budgets are those of section 3.1 and section 2. The
budgets count from the clock's reference arrival at the block's registers,
which the derivative's SDC files give as figures of each corner: clk
2.2260 / 2.5233 ns (early / late) and aclk 2.3396 / 2.6334 ns at the slow
corner.

16.2 Latency at the block pins
------------------------------

The clock tree paths of the derivative's views at zero input slew are shown
below.

.. table:: Clock tree paths of the single-port derivative's views at zero input slew (ns)

   ========  =========  ==========  ==========  ==========  ==========
   Clock     Corner     Min rise    Max rise    Min fall    Max fall
   ========  =========  ==========  ==========  ==========  ==========
   clk       slow       2.193       2.449       2.293       2.484
   clk       typical    1.366       1.538       1.440       1.565
   clk       fast       0.915       1.030       0.953       1.043
   aclk      slow       2.416       2.461       2.571       2.608
   aclk      typical    1.515       1.546       1.618       1.644
   aclk      fast       1.027       1.051       1.077       1.098
   ========  =========  ==========  ==========  ==========  ==========

16.3 Memory set
---------------

The block brings no memory test port out. Each wrapper ties its SRAM's BIST
inputs low and its ``*_DLY`` pins to 1, so the chip's memory test plan must
count the macros below as reached only through the block's function. The
memory set of the derivative is given below, with the clock that runs each
macro in operation. Every macro keeps the kit's pin names.

.. table:: Memory set of the single-port derivative

   ========  ===============================  =====  ========  =============================
   Instance  SRAM                             Words  Clock     Use
   ========  ===============================  =====  ========  =============================
   u_cap0    RM_IHPSG13_1P_512x32_c2_bm_bist  512    clk       Capture bank 0
   u_cap1    RM_IHPSG13_1P_512x32_c2_bm_bist  512    clk       Capture bank 1
   u_work0   RM_IHPSG13_1P_512x32_c2_bm_bist  512    clk_div2  FFT working bank 0
   u_work1   RM_IHPSG13_1P_512x32_c2_bm_bist  512    clk_div2  FFT working bank 1
   u_twid    RM_IHPSG13_1P_256x32_c2_bm_bist  256    clk_div2  Twiddle table
   u_spec    RM_IHPSG13_2P_512x32_c2_bm_bist  512    clk_div2  Spectrum, both ports
   u_mask    RM_IHPSG13_1P_256x32_c2_bm_bist  256    clk_div4  Chip and spectrum masks
   u_avg     RM_IHPSG13_1P_256x64_c2_bm_bist  256    clk_div2  Correlation averages
   ========  ===============================  =====  ========  =============================

Each macro name is the instance's path with ``.u_macro`` added (for example
``u_cap0.u_macro``). A capture bank's clock pin is fed through its own
buffer (``u_cap0_clock_delay``, ``u_cap1_clock_delay``).


17 Errata of earlier releases
=============================

17.1 Releases and versions
--------------------------

Every release before 1.9 carries some of the six faults below. Release 1.8
mends faults 1 to 5 in every level, and release 1.9 fault 6. The levels,
``ID`` and faults of each release are shown below.

.. table:: Faults of each release

   =======  ==========================================  ==========  ===============
   Release  Levels first delivered                      ``ID``      Faults
   =======  ==========================================  ==========  ===============
   1.0-1.2  ``manakin_sqm``                             0x53514D01  1 to 6
   1.3      ``manakin_sqm_eco``                         0x53514D02  1 to 6
   1.4      ``manakin_sqm_143``                         0x53514D02  1 to 6
   1.5      ``manakin_sqm_compact``                     0x53514D02  1 to 6
   1.6      ``manakin_sqm_1p``                          0x53514D02  1 to 6
   1.7      ``manakin_sqm_1p_eco``                      0x53514D03  1 to 4, 6
   1.8      Every level                                 0x53514D03  6
   1.9      Every level                                 0x53514D03  none
   =======  ==========================================  ==========  ===============

Releases 1.7, 1.8 and 1.9 give the same version, so ``ID`` does not tell
them apart. Software that can meet a release 1.7 or 1.8 level applies the
workarounds of faults 1 to 3 and 6 wherever ``ID`` gives version 3, or takes
the release from the payload's configuration.

17.2 Faults 1 and 2, a reset that meets a transfer
--------------------------------------------------

In fault 1, an aresetn that lands in the capture window of the aclk edge
that loads a request into the slave's request flops can leave the request
partly cleared, for example a write of 5 to ``SNAPS`` (0x000C) executed as a
write of 5 to ``CTRL`` (0x0004). A read that the core answers as rst_n falls
can return OKAY with a mix of old and cleared bits.

In fault 2, an rst_n that falls near an aclk edge while the slave starts a
transfer can leave the request standing. The core then executes the write
after the reset, although the slave refused it (a write of ``CTRL`` sets
``ENABLE``), and the slave answers no later transfer until aresetn.

Software has no workaround beyond asserting neither reset while a transfer
is in flight. After fault 2, aresetn makes the slave answer again.

17.3 Fault 3, CODE changed in the enabling write
------------------------------------------------

A write that sets ``ENABLE`` and changes ``CODE`` leaves the chips that
entered the replica line before the write of the old component, and the
late taps (``k > C``) of the first tap interval use them. Software writes
``CODE`` in a write with ``ENABLE`` at 0 before the enabling write, which
carries the same ``CODE``, as the sequence of section 10 does.

17.4 Fault 4, alarm latency above 32 taps
-----------------------------------------

A spectrum job that starts while a tap close's add passes still run keeps
the tap job waiting for all of it, so the worst ``LATENCY`` is
``8 x N_TAPS + 289`` clk_div4 cycles. Above 32 taps the alarm can then come
more than 600 clk_div4 cycles after a close, and an interval of more than
2,400 samples can be refused and close at a later strobe. At 48 taps the
simulation saw the alarm 667 cycles after a close and ``LATENCY`` at 665. Every
delivered release has 24 taps, whose worst case of 481 + 3 cycles meets the
bound, and a build of those releases must keep ``N_TAPS`` at 32 or less.
Software has nothing to do.

17.5 Fault 5, HOLD cleared while enabled
----------------------------------------

Releases 1.0 to 1.6 (``ID`` versions 1 and 2) stop each path only on its
own sample of ``HOLD`` and form ``HELD`` with ``HOLD``. ``HOLD`` cleared after
both samples leaves both paths stopped with ``HELD`` 0 and ``BUSY`` 1 until
``ENABLE`` is cleared, and ``HOLD`` cleared between the two samples stops one
path and lets the other run on, so ``HELD`` never rises. Software that reads
version 1 or 2 must not clear ``HOLD`` while ``ENABLE`` is set. To leave a
hold it clears ``ENABLE``, waits for ``BUSY`` to read 0, and sets ``ENABLE``
again, as the sequence of section 10 does.

17.6 Fault 6, readies that fall between aclk edges
--------------------------------------------------

Releases 1.0 to 1.8 clear the slave's ready flag straight from the rst_n
pin, so ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at
the instant rst_n falls, at any point of the aclk period. A fall inside the
capture window of an aclk edge at which a transfer is presented can let the
master see the handshake and the slave miss it, or the reverse: the master
then waits for a response that never comes, or the slave answers a transfer
that the master has not finished presenting and takes it again after the
reset, which gives one response too many. The system workaround is to
assert rst_n together with aresetn, or only while no channel has a valid
transfer.
