.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 2dd2215f4676) of run release_1_7 at commit 55d609c. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4239   2.063     2.589   2.700            0.526  0.600       pass
   clk       fast    4239   0.846     1.060   2.700            0.215  0.600       info
   clk_div2  slow    1130   2.120     2.514   3.200            0.394  0.600       pass
   clk_div2  fast    1130   0.863     1.027   3.200            0.164  0.600       info
   clk_div4  slow    1587   2.128     2.518   3.200            0.390  0.600       pass
   clk_div4  fast    1587   0.888     1.054   3.200            0.166  0.600       info
   aclk      slow    161    2.259     2.507   none             0.248  0.600       pass
   aclk      fast    161    0.962     1.069   none             0.108  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  =====================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  =====================================
   clk       slow    ``u_corr.g_tap[2].u_tap.hold1_q[10]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[2].u_tap.hold1_i[2]$_DFF_PP0_/CLK``   ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.work1_data[2]$_DFF_P_/CLK``                  ``u_twid.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.work1_data[2]$_DFF_P_/CLK``                  ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.level_1[3]$_DFF_PP0_/CLK``                ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.pair_q[6]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.request_addr[4]$_DFFE_PP_/CLK``              ``u_axi.axi_wdata[10]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.axi_wdata[26]$_DFFE_PP_/CLK``                ``u_axi.axi_wdata[10]$_DFFE_PP_/CLK``
   ========  ======  ===================================================  =====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   +0.353  0.600  pass
   clk       clk_div2  fast    2449   +0.139  0.600  info
   clk       clk_div4  slow    91     -0.311  0.600  pass
   clk       clk_div4  fast    91     -0.145  0.600  info
   clk       aclk      slow    161    -0.302  0.600  pass
   clk       aclk      fast    161    -0.167  0.600  info
   clk_div2  clk       slow    709    +0.321  0.600  pass
   clk_div2  clk       fast    709    +0.126  0.600  info
   clk_div2  clk_div4  slow    132    -0.286  0.600  pass
   clk_div2  clk_div4  fast    132    -0.132  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    537    +0.312  0.600  pass
   clk_div4  clk       fast    537    +0.145  0.600  info
   clk_div4  clk_div2  slow    5      +0.260  0.600  pass
   clk_div4  clk_div2  fast    5      +0.124  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.327  0.600  pass
   aclk      clk       fast    1936   +0.170  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  ========================================================  ==============================================
   Launch    Capture   Corner  Launch register                                           Capture register
   ========  ========  ======  ========================================================  ==============================================
   clk       clk_div2  slow    ``u_corr.g_tap[2].u_tap.hold1_i[15]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[15]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[2].u_tap.hold1_q[17]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[17]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[10]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[10]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[30]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[30]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[1]$_DFFE_PP_/CLK``                    ``u_axi.s_axi_rdata[1]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                        ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                        ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[38]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[38]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[36]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[36]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div4  clk       fast    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``                ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                  ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                  ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  ==============================================

