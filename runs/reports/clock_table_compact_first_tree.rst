.. Written by scripts/clock_table.tcl (make clock-table) from the layout of run release_1_7 at commit 55d609c. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``4_cts.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from the placement estimate and the fast corner from the placement estimate. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4239   2.101     2.596   2.700            0.495  0.600       pass
   clk       fast    4239   0.906     1.132   2.700            0.225  0.600       info
   clk_div2  slow    1130   2.145     2.535   3.200            0.389  0.600       pass
   clk_div2  fast    1130   0.917     1.116   3.200            0.199  0.600       info
   clk_div4  slow    1587   2.132     2.511   3.200            0.379  0.600       pass
   clk_div4  fast    1587   0.959     1.122   3.200            0.163  0.600       info
   aclk      slow    161    2.231     2.485   none             0.254  0.600       pass
   aclk      fast    161    0.961     1.088   none             0.128  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ====================================================  =========================================
   Clock     Corner  Latest sink                                           Earliest sink
   ========  ======  ====================================================  =========================================
   clk       slow    ``u_corr.g_tap[8].u_tap.dump_bank0_q$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[8].u_tap.hold1_q[16]$_DFF_PP0_/CLK``   ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_corr.hold_word_q[15]$_DFFE_PP0P_/CLK``            ``u_spec.u_macro/B_CLK``
   clk_div2  fast    ``u_corr.hold_word_q[15]$_DFFE_PP0P_/CLK``            ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[21]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_agent_div4.mem_wdata[10]$_DFFE_PP0P_/CLK``        ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_clkrst.u_ready_sync.stage1$_DFF_PN0_/CLK``        ``u_axi.s_axi_rdata[16]$_DFFE_PP0P_/CLK``
   aclk      fast    ``u_clkrst.u_ready_sync.stage1$_DFF_PN0_/CLK``        ``u_axi.s_axi_rdata[16]$_DFFE_PP0P_/CLK``
   ========  ======  ====================================================  =========================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.313  0.600  pass
   clk       clk_div2  fast    2449   -0.166  0.600  info
   clk       clk_div4  slow    91     +0.264  0.600  pass
   clk       clk_div4  fast    91     -0.141  0.600  info
   clk       aclk      slow    161    +0.344  0.600  pass
   clk       aclk      fast    161    +0.158  0.600  info
   clk_div2  clk       slow    709    -0.322  0.600  pass
   clk_div2  clk       fast    709    -0.145  0.600  info
   clk_div2  clk_div4  slow    132    +0.268  0.600  pass
   clk_div2  clk_div4  fast    132    -0.135  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    -0.343  0.600  pass
   clk_div4  clk       fast    535    +0.141  0.600  info
   clk_div4  clk_div2  slow    5      -0.268  0.600  pass
   clk_div4  clk_div2  fast    5      +0.120  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   -0.341  0.600  pass
   aclk      clk       fast    1936   -0.156  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  ========================================================  =====================================================
   Launch    Capture   Corner  Launch register                                           Capture register
   ========  ========  ======  ========================================================  =====================================================
   clk       clk_div2  slow    ``u_corr.g_tap[8].u_tap.hold0_q[13]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[13]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[8].u_tap.hold0_q[13]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[13]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req$_DFFE_PP0P_/CLK``                       ``u_agent_div4.mem_wdata[10]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[10]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[10]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[10]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[10]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_corr.pass_ack[1]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[8].u_tap.dump_bank0_q$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_corr.pass_ack[1]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[8].u_tap.dump_bank0_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[56]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[56]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_data[54]$_DFFE_PP0P_/CLK``   ``u_metric.word_q[54]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[8].u_tap.dump_bank0_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[23].u_tap.dump_bank1_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``                ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                  ``u_regs.regs_rdata[10]$_DFFE_PP_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[3]$_DFFE_PP_/CLK``                   ``u_regs.regs_rdata[10]$_DFFE_PP_/CLK``
   ========  ========  ======  ========================================================  =====================================================

