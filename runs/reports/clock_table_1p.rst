.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 c290298f7f52) of run release_1_9 at commit 47f6ef6-dirty. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4385   2.175     2.628   2.700            0.453  0.600       pass
   clk       fast    4385   0.905     1.063   2.700            0.158  0.600       info
   clk_div2  slow    1128   2.122     2.543   3.200            0.421  0.600       pass
   clk_div2  fast    1128   0.842     1.011   3.200            0.169  0.600       info
   clk_div4  slow    1587   2.130     2.529   3.200            0.399  0.600       pass
   clk_div4  fast    1587   0.884     1.049   3.200            0.165  0.600       info
   aclk      slow    161    2.263     2.513   none             0.250  0.600       pass
   aclk      fast    161    0.962     1.070   none             0.108  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===============================================  ===================================================
   Clock     Corner  Latest sink                                      Earliest sink
   ========  ======  ===============================================  ===================================================
   clk       slow    ``u_regs.div4_req_wdata[8]$_DFFE_PP0P_/CLK``     ``u_corr.g_tap[3].u_tap.hold1_q[19]$_DFF_PP0_/CLK``
   clk       fast    ``u_clkrst.u_srst_clk_sync.stage1$_DFF_P_/CLK``  ``u_regs.answer_rdata[17]$_DFFE_PP_/CLK``
   clk_div2  slow    ``u_corr.hold_word_q[6]$_DFFE_PP0P_/CLK``        ``u_twid.u_macro/A_CLK``
   clk_div2  fast    ``u_corr.hold_word_q[6]$_DFFE_PP0P_/CLK``        ``u_twid.u_macro/A_CLK``
   clk_div4  slow    ``u_agent_div4.mem_wdata[5]$_DFFE_PP0P_/CLK``    ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.pair_q[16]$_DFF_PP0_/CLK``            ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.w_data[12]$_DFFE_PP_/CLK``               ``u_axi.s_axi_rdata[24]$_DFFE_PP0P_/CLK``
   aclk      fast    ``u_axi.w_data[12]$_DFFE_PP_/CLK``               ``u_axi.w_data[5]$_DFFE_PP_/CLK``
   ========  ======  ===============================================  ===================================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2513   +0.363  0.600  pass
   clk       clk_div2  fast    2513   +0.161  0.600  info
   clk       clk_div4  slow    91     +0.375  0.600  pass
   clk       clk_div4  fast    91     -0.130  0.600  info
   clk       aclk      slow    161    -0.272  0.600  pass
   clk       aclk      fast    161    -0.162  0.600  info
   clk_div2  clk       slow    739    -0.349  0.600  pass
   clk_div2  clk       fast    739    -0.155  0.600  info
   clk_div2  clk_div4  slow    132    +0.285  0.600  pass
   clk_div2  clk_div4  fast    132    -0.148  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    -0.378  0.600  pass
   clk_div4  clk       fast    535    +0.141  0.600  info
   clk_div4  clk_div2  slow    5      -0.272  0.600  pass
   clk_div4  clk_div2  fast    5      +0.140  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   -0.365  0.600  pass
   aclk      clk       fast    1936   +0.165  0.600  info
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
   clk       clk_div2  slow    ``u_regs.div2_req_wdata[27]$_DFFE_PP0P_/CLK``            ``u_agent_div2.mem_wdata[27]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_regs.div2_req_wdata[27]$_DFFE_PP0P_/CLK``            ``u_agent_div2.mem_wdata[27]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[27]$_DFFE_PP0P_/CLK``            ``u_agent_div4.mem_wdata[27]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_addr[4]$_DFFE_PP0P_/CLK``              ``u_agent_div4.mem_addr[4]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[1]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[1]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[8]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[8]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div4_req_wdata[8]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div2_req_wdata[8]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_data[16]$_DFFE_PP0P_/CLK``  ``u_metric.word_q[16]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_data[4]$_DFFE_PP0P_/CLK``   ``u_metric.word_q[4]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div4_req_wdata[8]$_DFFE_PP0P_/CLK``
   clk_div4  clk       fast    ``u_agent_div4.ack_rdata[22]$_DFFE_PP0P_/CLK``           ``u_regs.answer_rdata[22]$_DFFE_PP_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                 ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   aclk      clk       slow    ``u_axi.axi_req$_DFFE_PP_/CLK``                          ``u_regs.div4_req_wdata[8]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                 ``u_regs.answer_rdata[17]$_DFFE_PP_/CLK``
   ========  ========  ======  =======================================================  ================================================

