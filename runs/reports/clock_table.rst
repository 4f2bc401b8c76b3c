.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 f88999db260e) of run release_1_1 at commit 4e0e686. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4810   2.038     2.552   2.700            0.514  0.600       pass
   clk       fast    4810   0.848     1.065   2.700            0.217  0.600       info
   clk_div2  slow    1130   2.109     2.523   3.200            0.413  0.600       pass
   clk_div2  fast    1130   0.881     1.045   3.200            0.165  0.600       info
   clk_div4  slow    1587   2.074     2.463   3.200            0.388  0.600       pass
   clk_div4  fast    1587   0.830     0.987   3.200            0.157  0.600       info
   aclk      slow    161    2.230     2.476   none             0.246  0.600       pass
   aclk      fast    161    0.955     1.061   none             0.105  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ========================================================  =====================================
   Clock     Corner  Latest sink                                               Earliest sink
   ========  ======  ========================================================  =====================================
   clk       slow    ``u_corr.g_tap[9].u_tap.hold0_i[10]$_DFF_PP0_/CLK``       ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[9].u_tap.hold0_i[10]$_DFF_PP0_/CLK``       ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.cap1_data[8]$_DFF_P_/CLK``                        ``u_twid.u_macro/A_CLK``
   clk_div2  fast    ``u_metric.u_spec_reader.pair_data[33]$_DFFE_PP0P_/CLK``  ``u_twid.u_macro/A_CLK``
   clk_div4  slow    ``u_agent_div4.mem_wdata[2]$_DFFE_PP0P_/CLK``             ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.tap_fail_taps[15]$_DFFE_PP0P_/CLK``            ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_clkrst.u_ready_sync.stage1$_DFF_PN0_/CLK``            ``u_axi.axi_wdata[14]$_DFFE_PP_/CLK``
   aclk      fast    ``u_clkrst.u_ready_sync.stage1$_DFF_PN0_/CLK``            ``u_axi.w_data[24]$_DFFE_PP0P_/CLK``
   ========  ======  ========================================================  =====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.319  0.600  pass
   clk       clk_div2  fast    2449   +0.145  0.600  info
   clk       clk_div4  slow    91     -0.281  0.600  pass
   clk       clk_div4  fast    91     +0.140  0.600  info
   clk       aclk      slow    161    -0.306  0.600  pass
   clk       aclk      fast    161    -0.157  0.600  info
   clk_div2  clk       slow    705    +0.330  0.600  pass
   clk_div2  clk       fast    705    +0.133  0.600  info
   clk_div2  clk_div4  slow    132    +0.304  0.600  pass
   clk_div2  clk_div4  fast    132    +0.158  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    529    +0.294  0.600  pass
   clk_div4  clk       fast    529    -0.157  0.600  info
   clk_div4  clk_div2  slow    5      -0.286  0.600  pass
   clk_div4  clk_div2  fast    5      -0.148  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1864   +0.308  0.600  pass
   aclk      clk       fast    1864   +0.158  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  ========================================================  ==================================================
   Launch    Capture   Corner  Launch register                                           Capture register
   ========  ========  ======  ========================================================  ==================================================
   clk       clk_div2  slow    ``u_corr.close_bank$_DFFE_PP0P_/CLK``                     ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[9].u_tap.hold0_i[21]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[21]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[4]$_DFFE_PP0P_/CLK``              ``u_agent_div4.mem_wdata[4]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[18]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[18]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[19]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[19]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[17]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[17]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_fft.snap_ack$_DFFE_PP0P_/CLK``                        ``u_capture.capture_busy$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_fft.snap_ack$_DFFE_PP0P_/CLK``                        ``u_capture.capture_busy$_DFF_PP0_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[35]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[35]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[35]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[35]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_agent_div4.ack_rdata[17]$_DFFE_PP0P_/CLK``            ``u_regs.regs_rdata[17]$_DFFE_PP_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[10].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[2]$_DFFE_PP_/CLK``                   ``u_regs.regs_rdata[21]$_DFFE_PP_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[2]$_DFFE_PP_/CLK``                   ``u_regs.regs_rdata[21]$_DFFE_PP_/CLK``
   ========  ========  ======  ========================================================  ==================================================

