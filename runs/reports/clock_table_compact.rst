.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 f37a944206a7) of run release_1_8 at commit bf86537. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.191     2.657   2.700            0.466  0.600       pass
   clk       fast    4318   0.896     1.085   2.700            0.189  0.600       info
   clk_div2  slow    1130   2.166     2.612   3.200            0.446  0.600       pass
   clk_div2  fast    1130   0.888     1.076   3.200            0.188  0.600       info
   clk_div4  slow    1587   2.102     2.495   3.200            0.393  0.600       pass
   clk_div4  fast    1587   0.860     1.026   3.200            0.167  0.600       info
   aclk      slow    161    2.230     2.524   none             0.294  0.600       pass
   aclk      fast    161    0.951     1.070   none             0.119  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  =================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  =================================
   clk       slow    ``u_corr.g_tap[23].u_tap.hold0_q[3]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[23].u_tap.hold0_q[3]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_corr.avg_wdata[37]$_DFF_PP0_/CLK``               ``u_twid.u_macro/A_CLK``
   clk_div2  fast    ``u_corr.avg_wdata[62]$_DFF_PP0_/CLK``               ``u_twid.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.peak_work_mag[15]$_DFFE_PP0P_/CLK``       ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.word_q[26]$_DFF_PP0_/CLK``                ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_clkrst.u_ready_sync.stage2$_DFF_PN0_/CLK``       ``u_axi.w_data[4]$_DFFE_PP_/CLK``
   aclk      fast    ``u_clkrst.u_ready_sync.stage2$_DFF_PN0_/CLK``       ``u_axi.axi_req$_DFFE_PP_/CLK``
   ========  ======  ===================================================  =================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   +0.338  0.600  pass
   clk       clk_div2  fast    2449   +0.134  0.600  info
   clk       clk_div4  slow    91     +0.340  0.600  pass
   clk       clk_div4  fast    91     +0.131  0.600  info
   clk       aclk      slow    161    +0.364  0.600  pass
   clk       aclk      fast    161    -0.128  0.600  info
   clk_div2  clk       slow    709    +0.353  0.600  pass
   clk_div2  clk       fast    709    +0.136  0.600  info
   clk_div2  clk_div4  slow    132    +0.373  0.600  pass
   clk_div2  clk_div4  fast    132    +0.149  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    -0.391  0.600  pass
   clk_div4  clk       fast    535    -0.151  0.600  info
   clk_div4  clk_div2  slow    5      -0.341  0.600  pass
   clk_div4  clk_div2  fast    5      -0.136  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   -0.384  0.600  pass
   aclk      clk       fast    1936   +0.138  0.600  info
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
   clk       clk_div2  slow    ``u_corr.g_tap[23].u_tap.hold0_q[7]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[7]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[23].u_tap.hold0_q[7]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[7]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[17]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[17]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req$_DFFE_PP0P_/CLK``                       ``u_agent_div4.mem_wdata[29]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[10]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[10]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_clkrst.core_ready$_DFFE_PP0P_/CLK``                   ``u_clkrst.u_ready_sync.stage1$_DFF_PN0_/CLK``
   clk_div2  clk       slow    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div2_req_wdata[8]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_agent_div2.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div2_req_wdata[8]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[60]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[60]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_toggle$_DFFE_PP0P_/CLK``     ``u_metric.word_toggle_q$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.latency_max[13]$_DFF_PP0_/CLK``                ``u_regs.answer_rdata[13]$_DFFE_PP_/CLK``
   clk_div4  clk       fast    ``u_metric.latency_max[13]$_DFF_PP0_/CLK``                ``u_regs.answer_rdata[13]$_DFFE_PP_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.axi_req$_DFFE_PP_/CLK``                           ``u_regs.answer_rdata[20]$_DFFE_PP_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[13]$_DFFE_PP_/CLK``                  ``u_regs.div2_req_wdata[8]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  ================================================

