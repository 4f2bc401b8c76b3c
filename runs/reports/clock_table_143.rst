.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 adf63837f917) of run release_1_9 at commit 870a9d9. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func_143.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.138     2.635   2.700            0.497  0.600       pass
   clk       fast    4318   0.882     1.094   2.700            0.211  0.600       info
   clk_div2  slow    1130   2.217     2.623   3.200            0.406  0.600       pass
   clk_div2  fast    1130   0.907     1.061   3.200            0.154  0.600       info
   clk_div4  slow    1587   2.263     2.654   3.200            0.391  0.600       pass
   clk_div4  fast    1587   0.944     1.109   3.200            0.165  0.600       info
   aclk      slow    161    2.366     2.623   none             0.258  0.600       pass
   aclk      fast    161    1.009     1.120   none             0.111  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ==================================================  =====================================
   Clock     Corner  Latest sink                                         Earliest sink
   ========  ======  ==================================================  =====================================
   clk       slow    ``u_corr.g_tap[6].u_tap.hold1_i[8]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[6].u_tap.hold1_i[8]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_corr.hold_word_q[4]$_DFFE_PP0P_/CLK``           ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.cap1_data[10]$_DFF_P_/CLK``                 ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[27]$_DFF_PP0_/CLK``               ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.word_q[27]$_DFF_PP0_/CLK``               ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.w_data[9]$_DFFE_PP_/CLK``                   ``u_axi.axi_wdata[12]$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.w_data[24]$_DFFE_PP_/CLK``                  ``u_axi.axi_wdata[12]$_DFFE_PP_/CLK``
   ========  ======  ==================================================  =====================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.382  0.600  pass
   clk       clk_div2  fast    2449   +0.150  0.600  info
   clk       clk_div4  slow    91     -0.370  0.600  pass
   clk       clk_div4  fast    91     -0.155  0.600  info
   clk       aclk      slow    161    -0.355  0.600  pass
   clk       aclk      fast    161    -0.177  0.600  info
   clk_div2  clk       slow    709    +0.369  0.600  pass
   clk_div2  clk       fast    709    -0.139  0.600  info
   clk_div2  clk_div4  slow    132    -0.379  0.600  pass
   clk_div2  clk_div4  fast    132    -0.176  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.413  0.600  pass
   clk_div4  clk       fast    535    +0.180  0.600  info
   clk_div4  clk_div2  slow    5      +0.336  0.600  pass
   clk_div4  clk_div2  fast    5      +0.160  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.370  0.600  pass
   aclk      clk       fast    1936   +0.181  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  =======================================================  =====================================================
   Launch    Capture   Corner  Launch register                                          Capture register
   ========  ========  ======  =======================================================  =====================================================
   clk       clk_div2  slow    ``u_corr.g_tap[22].u_tap.hold0_i[4]$_DFF_PP0_/CLK``      ``u_corr.hold_word_q[4]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[6].u_tap.hold1_i[19]$_DFF_PP0_/CLK``      ``u_corr.hold_word_q[19]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                 ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_corr.tap_close_set$_DFFE_PP0P_/CLK``                 ``u_metric.tap_set_q$_DFF_PP0_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[27]$_DFFE_PP_/CLK``                  ``u_axi.s_axi_rdata[27]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[27]$_DFFE_PP_/CLK``                  ``u_axi.s_axi_rdata[27]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_corr.pass_ack[1]$_DFFE_PP0P_/CLK``                   ``u_corr.g_tap[0].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_specavg.specavg_busy$_DFF_PP0_/CLK``                 ``u_regs.answer_rdata[10]$_DFFE_PP_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_data[47]$_DFFE_PP0P_/CLK``  ``u_metric.word_q[47]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_data[30]$_DFFE_PP0P_/CLK``  ``u_metric.word_q[30]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.g_tap[0].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.g_tap[21].u_tap.dump_bank1_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``               ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``               ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.axi_strobe_ok$_DFFE_PP_/CLK``                    ``u_regs.cfg_epochs[7]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[4]$_DFFE_PP_/CLK``                  ``u_regs.cfg_epochs[7]$_DFFE_PP0P_/CLK``
   ========  ========  ======  =======================================================  =====================================================

