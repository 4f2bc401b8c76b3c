.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 8d6f3f2875b0) of run release_1_8_eco at commit ff80421. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.162     2.661   2.700            0.499  0.600       pass
   clk       fast    4318   0.896     1.092   2.700            0.196  0.600       info
   clk_div2  slow    1130   2.184     2.554   3.200            0.370  0.600       pass
   clk_div2  fast    1130   0.884     1.045   3.200            0.162  0.600       info
   clk_div4  slow    1587   2.154     2.546   3.200            0.392  0.600       pass
   clk_div4  fast    1587   0.898     1.054   3.200            0.156  0.600       info
   aclk      slow    161    2.289     2.538   none             0.249  0.600       pass
   aclk      fast    161    0.965     1.072   none             0.107  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  =========================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  =========================================
   clk       slow    ``u_corr.g_tap[21].u_tap.hold0_q[9]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[21].u_tap.hold0_q[9]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.work0_data[4]$_DFF_P_/CLK``                  ``u_work1.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.work0_data[4]$_DFF_P_/CLK``                  ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.pair_q[45]$_DFF_PP0_/CLK``                ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.word_q[63]$_DFF_PP0_/CLK``                ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.axi_wdata[18]$_DFFE_PP_/CLK``                ``u_axi.s_axi_rdata[26]$_DFFE_PP0P_/CLK``
   aclk      fast    ``u_axi.request_addr[4]$_DFFE_PP_/CLK``              ``u_axi.axi_wdata[6]$_DFFE_PP_/CLK``
   ========  ======  ===================================================  =========================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   +0.380  0.600  pass
   clk       clk_div2  fast    2449   +0.164  0.600  info
   clk       clk_div4  slow    91     +0.313  0.600  pass
   clk       clk_div4  fast    91     +0.129  0.600  info
   clk       aclk      slow    161    -0.265  0.600  pass
   clk       aclk      fast    161    -0.129  0.600  info
   clk_div2  clk       slow    709    +0.301  0.600  pass
   clk_div2  clk       fast    709    -0.140  0.600  info
   clk_div2  clk_div4  slow    132    +0.282  0.600  pass
   clk_div2  clk_div4  fast    132    -0.126  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    -0.330  0.600  pass
   clk_div4  clk       fast    535    -0.127  0.600  info
   clk_div4  clk_div2  slow    5      -0.285  0.600  pass
   clk_div4  clk_div2  fast    5      +0.118  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.277  0.600  pass
   aclk      clk       fast    1936   +0.135  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  =======================================================  =================================================
   Launch    Capture   Corner  Launch register                                          Capture register
   ========  ========  ======  =======================================================  =================================================
   clk       clk_div2  slow    ``u_corr.g_tap[21].u_tap.hold0_q[9]$_DFF_PP0_/CLK``      ``u_corr.hold_word_q[9]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[21].u_tap.hold0_q[3]$_DFF_PP0_/CLK``      ``u_corr.hold_word_q[3]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_corr.tap_close$_DFFE_PP0P_/CLK``                     ``u_metric.tap_close_q$_DFF_PP0_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[27]$_DFFE_PP0P_/CLK``            ``u_agent_div4.mem_wdata[27]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_ack$_DFF_P_/CLK``                          ``u_axi.axi_wdata[18]$_DFFE_PP_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``                          ``u_axi.request_addr[4]$_DFFE_PP_/CLK``
   clk_div2  clk       slow    ``u_corr.pass_ack[0]$_DFFE_PP0P_/CLK``                   ``u_corr.g_tap[8].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_specavg.specavg_busy$_DFF_PP0_/CLK``                 ``u_regs.div4_req_wdata[27]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_toggle$_DFFE_PP0P_/CLK``   ``u_metric.pair_toggle_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_avg_reader.word_data[38]$_DFFE_PP0P_/CLK``  ``u_metric.word_q[38]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                ``u_corr.g_tap[0].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                     ``u_regs.div4_req_wdata[27]$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                 ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.tap_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_avg_reader.start_q$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.axi_strobe_ok$_DFFE_PP_/CLK``                    ``u_regs.div4_req_addr[4]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[8]$_DFFE_PP_/CLK``                  ``u_regs.div4_req_addr[6]$_DFFE_PP0P_/CLK``
   ========  ========  ======  =======================================================  =================================================

