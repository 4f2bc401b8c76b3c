.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 f2386da56e51) of run release_1_9 at commit 870a9d9. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.074     2.577   2.700            0.503  0.600       pass
   clk       fast    4318   0.851     1.061   2.700            0.211  0.600       info
   clk_div2  slow    1130   2.148     2.593   3.200            0.446  0.600       pass
   clk_div2  fast    1130   0.866     1.033   3.200            0.167  0.600       info
   clk_div4  slow    1587   2.172     2.554   3.200            0.382  0.600       pass
   clk_div4  fast    1587   0.897     1.063   3.200            0.166  0.600       info
   aclk      slow    161    2.338     2.595   none             0.256  0.600       pass
   aclk      fast    161    0.999     1.111   none             0.112  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ====================================================  ====================================
   Clock     Corner  Latest sink                                           Earliest sink
   ========  ======  ====================================================  ====================================
   clk       slow    ``u_corr.g_tap[12].u_tap.hold0_q[21]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[17].u_tap.hold1_q[13]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.cap1_data[29]$_DFF_P_/CLK``                   ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.cap1_data[29]$_DFF_P_/CLK``                   ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.level_2[3]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.level_2[3]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.s_axi_rdata[31]$_DFFE_PP0P_/CLK``             ``u_axi.axi_wdata[8]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.axi_wdata[2]$_DFFE_PP_/CLK``                  ``u_axi.axi_wdata[9]$_DFFE_PP_/CLK``
   ========  ======  ====================================================  ====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.336  0.600  pass
   clk       clk_div2  fast    2449   +0.141  0.600  info
   clk       clk_div4  slow    91     -0.306  0.600  pass
   clk       clk_div4  fast    91     -0.141  0.600  info
   clk       aclk      slow    161    -0.350  0.600  pass
   clk       aclk      fast    161    -0.190  0.600  info
   clk_div2  clk       slow    709    +0.347  0.600  pass
   clk_div2  clk       fast    709    +0.118  0.600  info
   clk_div2  clk_div4  slow    132    +0.284  0.600  pass
   clk_div2  clk_div4  fast    132    -0.138  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.294  0.600  pass
   clk_div4  clk       fast    535    +0.133  0.600  info
   clk_div4  clk_div2  slow    5      -0.282  0.600  pass
   clk_div4  clk_div2  fast    5      +0.125  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.368  0.600  pass
   aclk      clk       fast    1936   +0.200  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  =======================================================  =============================================
   Launch    Capture   Corner  Launch register                                          Capture register
   ========  ========  ======  =======================================================  =============================================
   clk       clk_div2  slow    ``u_regs.div2_req_wdata[5]$_DFFE_PP0P_/CLK``             ``u_agent_div2.mem_wdata[5]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[17].u_tap.hold1_q[17]$_DFF_PP0_/CLK``     ``u_corr.hold_word_q[17]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[3]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[3]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[7]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[7]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[3]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[3]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``                          ``u_axi.axi_wdata[2]$_DFFE_PP_/CLK``
   clk_div2  clk       slow    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                       ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``               ``u_metric.tap_passes_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[5]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[5]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div4  clk       fast    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``               ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[14]$_DFFE_PP_/CLK``                 ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.axi_strobe_ok$_DFFE_PP_/CLK``                    ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   ========  ========  ======  =======================================================  =============================================

