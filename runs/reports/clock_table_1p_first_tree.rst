.. Written by scripts/clock_table.tcl (make clock-table) from the layout of run release_1_8 at commit bf86537. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``4_cts.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from the placement estimate and the fast corner from the placement estimate. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4385   2.162     2.590   2.700            0.428  0.600       pass
   clk       fast    4385   0.949     1.138   2.700            0.189  0.600       info
   clk_div2  slow    1128   2.301     2.693   3.200            0.392  0.600       pass
   clk_div2  fast    1128   0.984     1.178   3.200            0.194  0.600       info
   clk_div4  slow    1587   2.230     2.617   3.200            0.387  0.600       pass
   clk_div4  fast    1587   0.989     1.165   3.200            0.176  0.600       info
   aclk      slow    161    2.358     2.621   none             0.263  0.600       pass
   aclk      fast    161    1.013     1.136   none             0.122  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  ======================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  ======================================
   clk       slow    ``u_corr.g_tap[9].u_tap.hold1_q[13]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[9].u_tap.hold1_q[18]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_specavg.snap_cycles_max[2]$_DFFE_PP0P_/CLK``     ``u_work0.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.work0_data[6]$_DFF_P_/CLK``                  ``u_work0.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[56]$_DFF_PP0_/CLK``                ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``             ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.axi_wdata[20]$_DFFE_PP_/CLK``                ``u_axi.response_write$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.axi_wdata[23]$_DFFE_PP_/CLK``                ``u_axi.ar_addr[10]$_DFFE_PP_/CLK``
   ========  ======  ===================================================  ======================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2513   -0.465  0.600  pass
   clk       clk_div2  fast    2513   -0.204  0.600  info
   clk       clk_div4  slow    91     -0.361  0.600  pass
   clk       clk_div4  fast    91     -0.166  0.600  info
   clk       aclk      slow    161    -0.364  0.600  pass
   clk       aclk      fast    161    -0.132  0.600  info
   clk_div2  clk       slow    739    +0.529  0.600  pass
   clk_div2  clk       fast    739    +0.210  0.600  info
   clk_div2  clk_div4  slow    132    +0.348  0.600  pass
   clk_div2  clk_div4  fast    132    +0.135  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.387  0.600  pass
   clk_div4  clk       fast    535    +0.180  0.600  info
   clk_div4  clk_div2  slow    5      -0.343  0.600  pass
   clk_div4  clk_div2  fast    5      -0.119  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.372  0.600  pass
   aclk      clk       fast    1936   +0.143  0.600  info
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
   clk       clk_div2  slow    ``u_corr.g_tap[0].u_tap.hold1_q[10]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[10]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[10].u_tap.hold0_q[8]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[8]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                  ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       aclk      slow    ``u_regs.regs_ack$_DFF_P_/CLK``                           ``u_axi.axi_wdata[20]$_DFFE_PP_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``                           ``u_axi.axi_wdata[23]$_DFFE_PP_/CLK``
   clk_div2  clk       slow    ``u_fft.capb_addr[5]$_DFFE_PP_/CLK``                      ``u_cap1.u_macro/A_CLK``
   clk_div2  clk       fast    ``u_fft.capb_addr[5]$_DFFE_PP_/CLK``                      ``u_cap0.u_macro/A_CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_data[40]$_DFFE_PP0P_/CLK``   ``u_metric.word_q[40]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[29]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[29]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[11].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[11].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``                ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_toggle$_DFFE_PP0P_/CLK``                   ``u_metric.u_avg_reader.start_q$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.axi_wdata[13]$_DFFE_PP_/CLK``                     ``u_regs.div2_req_wdata[13]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.axi_wdata[13]$_DFFE_PP_/CLK``                     ``u_regs.div2_req_wdata[13]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  ==================================================

