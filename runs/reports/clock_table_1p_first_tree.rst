.. Written by scripts/clock_table.tcl (make clock-table) from the layout of run release_1_9 at commit 47f6ef6-dirty. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``4_cts.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from the placement estimate and the fast corner from the placement estimate. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4385   2.242     2.605   2.700            0.364  0.600       pass
   clk       fast    4385   0.996     1.183   2.700            0.186  0.600       info
   clk_div2  slow    1128   2.175     2.577   3.200            0.402  0.600       pass
   clk_div2  fast    1128   0.933     1.123   3.200            0.190  0.600       info
   clk_div4  slow    1587   2.165     2.554   3.200            0.388  0.600       pass
   clk_div4  fast    1587   0.960     1.142   3.200            0.182  0.600       info
   aclk      slow    161    2.274     2.524   none             0.249  0.600       pass
   aclk      fast    161    0.980     1.094   none             0.115  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ===================================================  ===================================================
   Clock     Corner  Latest sink                                          Earliest sink
   ========  ======  ===================================================  ===================================================
   clk       slow    ``u_tap.chips_b[2]$_DFF_PP0_/CLK``                   ``u_corr.g_tap[3].u_tap.hold1_q[19]$_DFF_PP0_/CLK``
   clk       fast    ``u_corr.g_tap[6].u_tap.hold1_q[21]$_DFF_PP0_/CLK``  ``u_regs.div4_req_addr[5]$_DFFE_PP0P_/CLK``
   clk_div2  slow    ``u_corr.hold_word_q[1]$_DFFE_PP0P_/CLK``            ``u_twid.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.diff_re[2]$_DFFE_PP_/CLK``                   ``u_spec.u_macro/B_CLK``
   clk_div4  slow    ``u_agent_div4.mem_wdata[24]$_DFFE_PP0P_/CLK``       ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_clkrst.u_rst_div4_sync.stage1$_DFF_PN0_/CLK``    ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.w_data[12]$_DFFE_PP_/CLK``                   ``u_axi.axi_req$_DFFE_PP_/CLK``
   aclk      fast    ``u_axi.axi_wdata[19]$_DFFE_PP_/CLK``                ``u_axi.s_axi_rdata[7]$_DFFE_PP0P_/CLK``
   ========  ======  ===================================================  ===================================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2513   -0.329  0.600  pass
   clk       clk_div2  fast    2513   +0.186  0.600  info
   clk       clk_div4  slow    91     +0.311  0.600  pass
   clk       clk_div4  fast    91     -0.128  0.600  info
   clk       aclk      slow    161    +0.278  0.600  pass
   clk       aclk      fast    161    +0.132  0.600  info
   clk_div2  clk       slow    739    +0.304  0.600  pass
   clk_div2  clk       fast    739    -0.173  0.600  info
   clk_div2  clk_div4  slow    132    +0.282  0.600  pass
   clk_div2  clk_div4  fast    132    -0.149  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    -0.309  0.600  pass
   clk_div4  clk       fast    535    -0.152  0.600  info
   clk_div4  clk_div2  slow    5      -0.269  0.600  pass
   clk_div4  clk_div2  fast    5      +0.148  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   -0.324  0.600  pass
   aclk      clk       fast    1936   -0.187  0.600  info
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
   clk       clk_div2  slow    ``u_corr.g_tap[3].u_tap.hold1_q[16]$_DFF_PP0_/CLK``       ``u_corr.hold_word_q[16]$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_cap0_port.rd_word[25]$_DFFE_PP_/CLK``                 ``u_fft.cap0_data[25]$_DFF_P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_wdata[10]$_DFFE_PP0P_/CLK``             ``u_agent_div4.mem_wdata[10]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_addr[6]$_DFFE_PP0P_/CLK``               ``u_agent_div4.mem_addr[6]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_rdata[9]$_DFFE_PP_/CLK``                    ``u_axi.s_axi_rdata[9]$_DFFE_PP0P_/CLK``
   clk       aclk      fast    ``u_regs.regs_rdata[7]$_DFFE_PP_/CLK``                    ``u_axi.s_axi_rdata[7]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                        ``u_regs.div2_req_wdata[2]$_DFFE_PP0P_/CLK``
   clk_div2  clk       fast    ``u_corr.pass_ack[1]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[1].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_data[9]$_DFFE_PP0P_/CLK``    ``u_metric.word_q[9]$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[16]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[16]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div4_req_we$_DFFE_PP0P_/CLK``
   clk_div4  clk       fast    ``u_agent_div4.ack$_DFFE_PP0P_/CLK``                      ``u_regs.div2_req_wdata[5]$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``                ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_toggle$_DFFE_PP0P_/CLK``                  ``u_metric.u_spec_reader.start_q$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.axi_req$_DFFE_PP_/CLK``                           ``u_regs.div4_req_we$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[10]$_DFFE_PP_/CLK``                  ``u_regs.div2_req_wdata[5]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  =================================================

