.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 dffe52ea3684) of run release_1_8 at commit bf86537. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func_143.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.143     2.628   2.700            0.485  0.600       pass
   clk       fast    4318   0.875     1.091   2.700            0.216  0.600       info
   clk_div2  slow    1130   2.188     2.638   3.200            0.450  0.600       pass
   clk_div2  fast    1130   0.885     1.060   3.200            0.175  0.600       info
   clk_div4  slow    1587   2.145     2.534   3.200            0.389  0.600       pass
   clk_div4  fast    1587   0.872     1.042   3.200            0.170  0.600       info
   aclk      slow    161    2.312     2.564   none             0.253  0.600       pass
   aclk      fast    161    0.985     1.092   none             0.108  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ====================================================  =====================================
   Clock     Corner  Latest sink                                           Earliest sink
   ========  ======  ====================================================  =====================================
   clk       slow    ``u_corr.g_tap[22].u_tap.hold1_i[12]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[22].u_tap.hold1_i[12]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.work0_data[30]$_DFF_P_/CLK``                  ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.work0_data[30]$_DFF_P_/CLK``                  ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.pair_q[48]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.u_cordic.y_stage[10][10]$_DFF_PP0_/CLK``   ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.aw_addr[14]$_DFFE_PP_/CLK``                   ``u_axi.axi_wdata[6]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.ar_addr[14]$_DFFE_PP_/CLK``                   ``u_axi.axi_wdata[11]$_DFFE_PP_/CLK``
   ========  ======  ====================================================  =====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.377  0.600  pass
   clk       clk_div2  fast    2449   +0.154  0.600  info
   clk       clk_div4  slow    91     +0.286  0.600  pass
   clk       clk_div4  fast    91     +0.127  0.600  info
   clk       aclk      slow    161    -0.336  0.600  pass
   clk       aclk      fast    161    -0.170  0.600  info
   clk_div2  clk       slow    709    +0.380  0.600  pass
   clk_div2  clk       fast    709    +0.127  0.600  info
   clk_div2  clk_div4  slow    132    +0.325  0.600  pass
   clk_div2  clk_div4  fast    132    +0.116  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    -0.316  0.600  pass
   clk_div4  clk       fast    535    -0.131  0.600  info
   clk_div4  clk_div2  slow    5      -0.319  0.600  pass
   clk_div4  clk_div2  fast    5      -0.116  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.320  0.600  pass
   aclk      clk       fast    1936   +0.162  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  =======================================================  ==================================================
   Launch    Capture   Corner  Launch register                                          Capture register
   ========  ========  ======  =======================================================  ==================================================
   clk       clk_div2  slow    ``u_regs.div2_req_wdata[6]$_DFFE_PP0P_/CLK``             ``u_agent_div2.mem_wdata[6]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[22].u_tap.hold1_i[19]$_DFF_PP0_/CLK``     ``u_corr.hold_word_q[19]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.cfg_enable$_DFFE_PP0P_/CLK``                    ``u_metric.enable_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[8]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[8]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_ack$_DFF_P_/CLK``                          ``u_axi.aw_full$_DFFE_PP_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``                          ``u_axi.aw_full$_DFFE_PP_/CLK``
   clk_div2  clk       slow    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                       ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                       ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_data[53]$_DFFE_PP0P_/CLK``  ``u_metric.word_q[53]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``               ``u_metric.tap_passes_q$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.g_tap[17].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.g_tap[17].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[13]$_DFFE_PP_/CLK``                 ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.axi_write$_DFFE_PP_/CLK``                        ``u_regs.div2_req_wdata[10]$_DFFE_PP0P_/CLK``
   ========  ========  ======  =======================================================  ==================================================

