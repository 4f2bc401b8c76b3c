.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 1e0765ee2614) of run full_signoff_extra_rules at commit b1ebb65. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4810   2.106     2.582   2.700            0.476  0.600       pass
   clk       fast    4810   0.856     1.046   2.700            0.190  0.600       info
   clk_div2  slow    1130   2.053     2.473   3.200            0.421  0.600       pass
   clk_div2  fast    1130   0.845     1.017   3.200            0.172  0.600       info
   clk_div4  slow    1587   2.025     2.399   3.200            0.374  0.600       pass
   clk_div4  fast    1587   0.845     0.999   3.200            0.155  0.600       info
   aclk      slow    161    2.236     2.494   none             0.258  0.600       pass
   aclk      fast    161    0.945     1.054   none             0.109  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ==================================================  ====================================
   Clock     Corner  Latest sink                                         Earliest sink
   ========  ======  ==================================================  ====================================
   clk       slow    ``u_corr.g_tap[7].u_tap.hold1_q[6]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_regs.div2_req_wdata[24]$_DFFE_PP0P_/CLK``       ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.token_upper[1]$_DFF_PP0_/CLK``              ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.factor_im[11]$_DFFE_PP_/CLK``               ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.pair_q[60]$_DFF_PP0_/CLK``               ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.pair_q[60]$_DFF_PP0_/CLK``               ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.s_axi_rdata[20]$_DFFE_PP0P_/CLK``           ``u_axi.w_data[16]$_DFFE_PP0P_/CLK``
   aclk      fast    ``u_axi.request_addr[2]$_DFFE_PP_/CLK``             ``u_axi.w_data[16]$_DFFE_PP0P_/CLK``
   ========  ======  ==================================================  ====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   +0.393  0.600  pass
   clk       clk_div2  fast    2449   +0.142  0.600  info
   clk       clk_div4  slow    91     +0.397  0.600  pass
   clk       clk_div4  fast    91     +0.144  0.600  info
   clk       aclk      slow    161    +0.285  0.600  pass
   clk       aclk      fast    161    -0.132  0.600  info
   clk_div2  clk       slow    699    -0.341  0.600  pass
   clk_div2  clk       fast    699    -0.139  0.600  info
   clk_div2  clk_div4  slow    132    +0.314  0.600  pass
   clk_div2  clk_div4  fast    132    +0.111  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    526    -0.400  0.600  pass
   clk_div4  clk       fast    526    -0.149  0.600  info
   clk_div4  clk_div2  slow    5      -0.295  0.600  pass
   clk_div4  clk_div2  fast    5      -0.104  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1861   -0.301  0.600  pass
   aclk      clk       fast    1861   +0.132  0.600  info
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
   clk       clk_div2  slow    ``u_corr.g_tap[7].u_tap.hold1_q[19]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[19]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[7].u_tap.hold1_q[19]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[19]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.cfg_enable$_DFFE_PP0P_/CLK``                     ``u_metric.enable_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_regs.cfg_enable$_DFFE_PP0P_/CLK``                     ``u_metric.enable_q$_DFF_PP0_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[1]$_DFFE_PP_/CLK``                    ``u_axi.s_axi_rdata[1]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[9]$_DFFE_PP_/CLK``                    ``u_axi.s_axi_rdata[9]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_specavg.snap_cycles_max[7]$_DFFE_PP0P_/CLK``          ``u_regs.regs_rdata[7]$_DFFE_PP_/CLK``
   clk_div2  clk       fast    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div2_req_wdata[24]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[46]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[46]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[44]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[44]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[20].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.metric_busy$_DFF_PP0_/CLK``                    ``u_regs.div2_req_wdata[24]$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``                ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.axi_wdata[27]$_DFFE_PP_/CLK``                     ``u_regs.div2_req_wdata[27]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[2]$_DFFE_PP_/CLK``                   ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``
   ========  ========  ======  ========================================================  ==================================================

