.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 cdc730118920) of run release_1_7 at commit 55d609c. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4306   2.140     2.580   2.700            0.440  0.600       pass
   clk       fast    4306   0.894     1.079   2.700            0.185  0.600       info
   clk_div2  slow    1128   2.211     2.645   3.200            0.434  0.600       pass
   clk_div2  fast    1128   0.899     1.075   3.200            0.176  0.600       info
   clk_div4  slow    1587   2.179     2.597   3.200            0.418  0.600       pass
   clk_div4  fast    1587   0.896     1.061   3.200            0.165  0.600       info
   aclk      slow    161    2.350     2.609   none             0.258  0.600       pass
   aclk      fast    161    0.998     1.109   none             0.111  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ========================================================  =====================================
   Clock     Corner  Latest sink                                               Earliest sink
   ========  ======  ========================================================  =====================================
   clk       slow    ``u_corr.g_tap[13].u_tap.hold0_i[3]$_DFF_PP0_/CLK``       ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[13].u_tap.hold0_i[3]$_DFF_PP0_/CLK``       ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.work1_data[31]$_DFF_P_/CLK``                      ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_metric.u_spec_reader.pair_data[12]$_DFFE_PP0P_/CLK``  ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.pair_q[30]$_DFF_PP0_/CLK``                     ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.level_1[3]$_DFF_PP0_/CLK``                     ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.s_axi_rdata[15]$_DFFE_PP0P_/CLK``                 ``u_axi.axi_wdata[31]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.s_axi_rdata[15]$_DFFE_PP0P_/CLK``                 ``u_axi.axi_wdata[31]$_DFFE_PP_/CLK``
   ========  ======  ========================================================  =====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2513   -0.417  0.600  pass
   clk       clk_div2  fast    2513   -0.146  0.600  info
   clk       clk_div4  slow    91     -0.331  0.600  pass
   clk       clk_div4  fast    91     -0.128  0.600  info
   clk       aclk      slow    161    -0.407  0.600  pass
   clk       aclk      fast    161    -0.191  0.600  info
   clk_div2  clk       slow    739    +0.489  0.600  pass
   clk_div2  clk       fast    739    +0.175  0.600  info
   clk_div2  clk_div4  slow    132    +0.302  0.600  pass
   clk_div2  clk_div4  fast    132    +0.118  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.356  0.600  pass
   clk_div4  clk       fast    535    +0.136  0.600  info
   clk_div4  clk_div2  slow    5      -0.311  0.600  pass
   clk_div4  clk_div2  fast    5      -0.116  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.399  0.600  pass
   aclk      clk       fast    1936   +0.187  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  =======================================================  ================================================
   Launch    Capture   Corner  Launch register                                          Capture register
   ========  ========  ======  =======================================================  ================================================
   clk       clk_div2  slow    ``u_cap1_port.rd_word[8]$_DFFE_PP_/CLK``                 ``u_fft.cap1_data[8]$_DFF_P_/CLK``
   clk       clk_div2  fast    ``u_capture.snap_req$_DFFE_PP0P_/CLK``                   ``u_fft.snap_ack$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[5]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[5]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[5]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[5]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_error$_DFFE_PP_/CLK``                      ``u_axi.s_axi_rdata[15]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_error$_DFFE_PP_/CLK``                      ``u_axi.s_axi_rdata[15]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_fft.capb_en$_DFF_PP0_/CLK``                          ``u_cap0.u_macro/A_CLK``
   clk_div2  clk       fast    ``u_fft.capb_addr[1]$_DFFE_PP_/CLK``                     ``u_cap0.u_macro/A_CLK``
   clk_div2  clk_div4  slow    ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``               ``u_metric.tap_passes_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[6]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[6]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.spec_fail_count[4]$_DFFE_PP0P_/CLK``          ``u_regs.regs_rdata[4]$_DFFE_PP_/CLK``
   clk_div4  clk       fast    ``u_metric.spec_fail_count[4]$_DFFE_PP0P_/CLK``          ``u_regs.regs_rdata[4]$_DFFE_PP_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                 ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[5]$_DFFE_PP_/CLK``                  ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[9]$_DFFE_PP_/CLK``                  ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``
   ========  ========  ======  =======================================================  ================================================

