.. Written by scripts/clock_table.tcl (make clock-table) from the layout of run release_1_9 at commit 870a9d9. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``4_cts.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from the placement estimate and the fast corner from the placement estimate. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.124     2.541   2.700            0.417  0.600       pass
   clk       fast    4318   0.919     1.130   2.700            0.211  0.600       info
   clk_div2  slow    1130   2.168     2.571   3.200            0.404  0.600       pass
   clk_div2  fast    1130   0.936     1.155   3.200            0.219  0.600       info
   clk_div4  slow    1587   2.130     2.526   3.200            0.397  0.600       pass
   clk_div4  fast    1587   0.941     1.106   3.200            0.164  0.600       info
   aclk      slow    161    2.245     2.488   none             0.243  0.600       pass
   aclk      fast    161    0.968     1.074   none             0.106  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  =======================================================  =======================================
   Clock     Corner  Latest sink                                              Earliest sink
   ========  ======  =======================================================  =======================================
   clk       slow    ``u_corr.g_tap[22].u_tap.hold1_q[3]$_DFF_PP0_/CLK``      ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_regs.alarm$_DFF_PP0_/CLK``                           ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_corr.avg_wdata[11]$_DFF_PP0_/CLK``                   ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_metric.u_avg_reader.word_data[48]$_DFFE_PP0P_/CLK``  ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[48]$_DFF_PP0_/CLK``                    ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.u_cordic.z_stage[0][13]$_DFF_PP0_/CLK``       ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.s_axi_rdata[24]$_DFFE_PP0P_/CLK``                ``u_axi.ar_addr[15]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.s_axi_rdata[24]$_DFFE_PP0P_/CLK``                ``u_axi.request_addr[5]$_DFFE_PP_/CLK``
   ========  ======  =======================================================  =======================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.361  0.600  pass
   clk       clk_div2  fast    2449   -0.179  0.600  info
   clk       clk_div4  slow    91     -0.287  0.600  pass
   clk       clk_div4  fast    91     -0.130  0.600  info
   clk       aclk      slow    161    +0.268  0.600  pass
   clk       aclk      fast    161    +0.154  0.600  info
   clk_div2  clk       slow    709    +0.363  0.600  pass
   clk_div2  clk       fast    709    +0.153  0.600  info
   clk_div2  clk_div4  slow    132    +0.311  0.600  pass
   clk_div2  clk_div4  fast    132    +0.167  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.293  0.600  pass
   clk_div4  clk       fast    535    -0.142  0.600  info
   clk_div4  clk_div2  slow    5      -0.307  0.600  pass
   clk_div4  clk_div2  fast    5      -0.135  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.268  0.600  pass
   aclk      clk       fast    1936   -0.145  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  ========================================================  =================================================
   Launch    Capture   Corner  Launch register                                           Capture register
   ========  ========  ======  ========================================================  =================================================
   clk       clk_div2  slow    ``u_corr.g_tap[9].u_tap.hold0_i[17]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[17]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[9].u_tap.hold0_i[22]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[22]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.cfg_enable$_DFFE_PP0P_/CLK``                     ``u_metric.enable_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[16]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[16]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[16]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[16]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_corr.pass_ack[1]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[4].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_corr.pass_ack[1]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[4].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[56]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[56]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_data[59]$_DFFE_PP0P_/CLK``   ``u_metric.word_q[59]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.metric_busy$_DFF_PP0_/CLK``                    ``u_regs.div4_req_wdata[20]$_DFFE_PP0P_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_fail$_DFFE_PP0P_/CLK``                     ``u_regs.alarm$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_toggle$_DFFE_PP0P_/CLK``                   ``u_metric.u_avg_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[13]$_DFFE_PP_/CLK``                  ``u_regs.div4_req_wdata[20]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[5]$_DFFE_PP_/CLK``                   ``u_regs.answer_rdata[6]$_DFFE_PP_/CLK``
   ========  ========  ======  ========================================================  =================================================

