.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 224192ae15d6) of run release_1_7 at commit 55d609c. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func_143.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4239   2.106     2.617   2.700            0.511  0.600       pass
   clk       fast    4239   0.842     1.050   2.700            0.208  0.600       info
   clk_div2  slow    1130   2.248     2.686   3.200            0.438  0.600       pass
   clk_div2  fast    1130   0.911     1.084   3.200            0.173  0.600       info
   clk_div4  slow    1587   2.166     2.567   3.200            0.401  0.600       pass
   clk_div4  fast    1587   0.881     1.052   3.200            0.171  0.600       info
   aclk      slow    161    2.379     2.645   none             0.267  0.600       pass
   aclk      fast    161    1.016     1.128   none             0.112  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  =================================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  =================================================
   clk       slow    ``u_corr.g_tap[17].u_tap.hold0_q[2]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[5].u_tap.hold0_q[14]$_DFF_PP0_/CLK``  ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.write_data[21]$_DFFE_PP_/CLK``               ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.write_data[21]$_DFFE_PP_/CLK``               ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[6]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.u_cordic.x_stage[4][10]$_DFF_PP0_/CLK``   ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.w_data[18]$_DFFE_PP0P_/CLK``                 ``u_clkrst.u_rst_aclk_sync.stage2$_DFF_PN0_/CLK``
   aclk      fast    ``u_axi.s_axi_rdata[17]$_DFFE_PP0P_/CLK``            ``u_axi.axi_wdata[19]$_DFFE_PP_/CLK``
   ========  ======  ===================================================  =================================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.420  0.600  pass
   clk       clk_div2  fast    2449   -0.180  0.600  info
   clk       clk_div4  slow    91     +0.292  0.600  pass
   clk       clk_div4  fast    91     -0.139  0.600  info
   clk       aclk      slow    161    -0.391  0.600  pass
   clk       aclk      fast    161    -0.231  0.600  info
   clk_div2  clk       slow    709    +0.450  0.600  pass
   clk_div2  clk       fast    709    +0.181  0.600  info
   clk_div2  clk_div4  slow    132    +0.361  0.600  pass
   clk_div2  clk_div4  fast    132    +0.136  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.334  0.600  pass
   clk_div4  clk       fast    535    +0.148  0.600  info
   clk_div4  clk_div2  slow    5      -0.370  0.600  pass
   clk_div4  clk_div2  fast    5      -0.135  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.394  0.600  pass
   aclk      clk       fast    1936   +0.232  0.600  info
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
   clk       clk_div2  slow    ``u_capture.snap_req$_DFFE_PP0P_/CLK``                    ``u_fft.read_count[9]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_regs.div2_req_addr[7]$_DFFE_PP0P_/CLK``               ``u_agent_div2.mem_addr[7]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[24]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[24]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[10]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[22]$_DFFE_PP_/CLK``                   ``u_axi.s_axi_rdata[22]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[2]$_DFFE_PP_/CLK``                    ``u_axi.s_axi_rdata[2]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_corr.pass_ack[0]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[11].u_tap.dump_bank1_q$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_specavg.snap_cycles_max[5]$_DFFE_PP0P_/CLK``          ``u_regs.regs_rdata[5]$_DFFE_PP_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_spec_reader.pair_data[29]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[29]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_toggle$_DFFE_PP0P_/CLK``    ``u_metric.pair_toggle_q$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[11].u_tap.dump_bank1_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[17].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.job_set$_DFFE_PP0P_/CLK``                      ``u_metric.u_avg_reader.read_set$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[10]$_DFFE_PP_/CLK``                  ``u_regs.regs_rdata[5]$_DFFE_PP_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[10]$_DFFE_PP_/CLK``                  ``u_regs.div2_req_wdata[12]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  =====================================================

