.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 fd0f30a19997) of run release_1_9 at commit 870a9d9. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.096     2.562   2.700            0.466  0.600       pass
   clk       fast    4318   0.867     1.058   2.700            0.191  0.600       info
   clk_div2  slow    1130   2.138     2.602   3.200            0.465  0.600       pass
   clk_div2  fast    1130   0.869     1.057   3.200            0.188  0.600       info
   clk_div4  slow    1587   2.086     2.530   3.200            0.444  0.600       pass
   clk_div4  fast    1587   0.860     1.034   3.200            0.174  0.600       info
   aclk      slow    161    2.238     2.479   none             0.242  0.600       pass
   aclk      fast    161    0.943     1.045   none             0.102  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ======================================================  =======================================
   Clock     Corner  Latest sink                                             Earliest sink
   ========  ======  ======================================================  =======================================
   clk       slow    ``u_corr.g_tap[22].u_tap.hold0_q[0]$_DFF_PP0_/CLK``     ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[22].u_tap.hold1_q[0]$_DFF_PP0_/CLK``     ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_corr.avg_wdata[1]$_DFF_PP0_/CLK``                   ``u_work0.u_macro/A_CLK``
   clk_div2  fast    ``u_metric.u_avg_reader.word_data[1]$_DFFE_PP0P_/CLK``  ``u_work0.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[10]$_DFF_PP0_/CLK``                   ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.word_q[48]$_DFF_PP0_/CLK``                   ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.aw_addr[14]$_DFFE_PP_/CLK``                     ``u_axi.request_addr[5]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.w_data[21]$_DFFE_PP_/CLK``                      ``u_axi.request_addr[5]$_DFFE_PP_/CLK``
   ========  ======  ======================================================  =======================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.363  0.600  pass
   clk       clk_div2  fast    2449   +0.131  0.600  info
   clk       clk_div4  slow    91     -0.273  0.600  pass
   clk       clk_div4  fast    91     -0.105  0.600  info
   clk       aclk      slow    161    -0.263  0.600  pass
   clk       aclk      fast    161    -0.118  0.600  info
   clk_div2  clk       slow    709    +0.373  0.600  pass
   clk_div2  clk       fast    709    +0.133  0.600  info
   clk_div2  clk_div4  slow    132    +0.335  0.600  pass
   clk_div2  clk_div4  fast    132    +0.123  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.284  0.600  pass
   clk_div4  clk       fast    535    -0.118  0.600  info
   clk_div4  clk_div2  slow    5      -0.334  0.600  pass
   clk_div4  clk_div2  fast    5      -0.124  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.280  0.600  pass
   aclk      clk       fast    1936   +0.132  0.600  info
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
   clk       clk_div2  slow    ``u_regs.div2_req$_DFFE_PP0P_/CLK``                       ``u_agent_div2.mem_en$_DFF_PP0_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[22].u_tap.hold0_i[18]$_DFF_PP0_/CLK``      ``u_corr.hold_word_q[18]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_corr.tap_close$_DFFE_PP0P_/CLK``                      ``u_metric.tap_close_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       aclk      slow    ``u_regs.regs_ack$_DFF_P_/CLK``                           ``u_axi.s_axi_rresp[0]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``                           ``u_axi.s_axi_rresp[0]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div2_req_wdata[12]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div2_req_wdata[12]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[23]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[23]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_data[5]$_DFFE_PP0P_/CLK``    ``u_metric.word_q[5]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[4].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[23].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_toggle$_DFFE_PP0P_/CLK``                   ``u_metric.u_avg_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[13]$_DFFE_PP_/CLK``                  ``u_regs.div2_req_wdata[12]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[13]$_DFFE_PP_/CLK``                  ``u_regs.div2_req_wdata[12]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  ==================================================

