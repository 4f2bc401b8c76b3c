.. Written by scripts/clock_table.tcl (make clock-table) from the layout of run release_1_7 at commit 55d609c. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``4_cts.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from the placement estimate and the fast corner from the placement estimate. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4306   2.156     2.586   2.700            0.431  0.600       pass
   clk       fast    4306   0.945     1.132   2.700            0.186  0.600       info
   clk_div2  slow    1128   2.259     2.666   3.200            0.407  0.600       pass
   clk_div2  fast    1128   0.977     1.161   3.200            0.185  0.600       info
   clk_div4  slow    1587   2.231     2.627   3.200            0.396  0.600       pass
   clk_div4  fast    1587   0.990     1.160   3.200            0.170  0.600       info
   aclk      slow    161    2.374     2.628   none             0.254  0.600       pass
   aclk      fast    161    1.022     1.136   none             0.114  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  ========================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  ========================================
   clk       slow    ``u_corr.g_tap[13].u_tap.hold0_i[3]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[13].u_tap.hold0_i[3]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.work1_data[16]$_DFF_P_/CLK``                 ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.work0_data[22]$_DFF_P_/CLK``                 ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.level_1[3]$_DFF_PP0_/CLK``                ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.u_cordic.valid_stage[15]$_DFF_PP0_/CLK``  ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.s_axi_rdata[2]$_DFFE_PP0P_/CLK``             ``u_axi.w_data[30]$_DFFE_PP0P_/CLK``
   aclk      fast    ``u_clkrst.u_srst_aclk_sync.stage2$_DFF_P_/CLK``     ``u_axi.s_axi_rdata[7]$_DFFE_PP0P_/CLK``
   ========  ======  ===================================================  ========================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2513   -0.425  0.600  pass
   clk       clk_div2  fast    2513   -0.176  0.600  info
   clk       clk_div4  slow    91     -0.365  0.600  pass
   clk       clk_div4  fast    91     -0.172  0.600  info
   clk       aclk      slow    161    -0.396  0.600  pass
   clk       aclk      fast    161    -0.152  0.600  info
   clk_div2  clk       slow    739    +0.510  0.600  pass
   clk_div2  clk       fast    739    +0.212  0.600  info
   clk_div2  clk_div4  slow    132    +0.305  0.600  pass
   clk_div2  clk_div4  fast    132    -0.136  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.373  0.600  pass
   clk_div4  clk       fast    535    +0.172  0.600  info
   clk_div4  clk_div2  slow    5      -0.292  0.600  pass
   clk_div4  clk_div2  fast    5      +0.134  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.396  0.600  pass
   aclk      clk       fast    1936   +0.153  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  ========================================================  ================================================
   Launch    Capture   Corner  Launch register                                           Capture register
   ========  ========  ======  ========================================================  ================================================
   clk       clk_div2  slow    ``u_corr.g_tap[8].u_tap.hold0_i[7]$_DFF_PP0_/CLK``        ``u_corr.hold_word_q[7]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[8].u_tap.hold0_i[7]$_DFF_PP0_/CLK``        ``u_corr.hold_word_q[7]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       aclk      slow    ``u_regs.regs_error$_DFFE_PP_/CLK``                       ``u_axi.s_axi_rdata[2]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_error$_DFFE_PP_/CLK``                       ``u_axi.s_axi_rdata[2]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_fft.capb_en$_DFF_PP0_/CLK``                           ``u_cap0.u_macro/A_CLK``
   clk_div2  clk       fast    ``u_fft.capb_addr[8]$_DFFE_PP_/CLK``                      ``u_cap1.u_macro/A_CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_data[13]$_DFFE_PP0P_/CLK``   ``u_metric.word_q[13]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[59]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[59]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.metric_busy$_DFF_PP0_/CLK``                    ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_fail_taps[16]$_DFFE_PP0P_/CLK``            ``u_regs.regs_rdata[16]$_DFFE_PP_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.job_set$_DFFE_PP0P_/CLK``                      ``u_metric.u_avg_reader.read_set$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                  ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                  ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``
   ========  ========  ======  ========================================================  ================================================

