.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 f9f48549333a) of run release_1_8 at commit bf86537. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4318   2.073     2.629   2.700            0.556  0.600       pass
   clk       fast    4318   0.864     1.084   2.700            0.219  0.600       info
   clk_div2  slow    1130   2.186     2.582   3.200            0.396  0.600       pass
   clk_div2  fast    1130   0.890     1.047   3.200            0.156  0.600       info
   clk_div4  slow    1587   2.158     2.525   3.200            0.366  0.600       pass
   clk_div4  fast    1587   0.894     1.058   3.200            0.164  0.600       info
   aclk      slow    161    2.268     2.514   none             0.246  0.600       pass
   aclk      fast    161    0.961     1.066   none             0.105  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ========================================================  ==============================================
   Clock     Corner  Latest sink                                               Earliest sink
   ========  ======  ========================================================  ==============================================
   clk       slow    ``u_corr.g_tap[21].u_tap.hold1_i[1]$_DFF_PP0_/CLK``       ``u_cap1.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[21].u_tap.hold1_i[1]$_DFF_PP0_/CLK``       ``u_cap1.u_macro/A_CLK``
   clk_div2  slow    ``u_corr.hold_word_q[6]$_DFFE_PP0P_/CLK``                 ``u_twid.u_macro/A_CLK``
   clk_div2  fast    ``u_metric.u_spec_reader.pair_data[47]$_DFFE_PP0P_/CLK``  ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.pair_q[58]$_DFF_PP0_/CLK``                     ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.pair_q[58]$_DFF_PP0_/CLK``                     ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.state[0]$_DFFE_PP_/CLK``                          ``u_clkrst.u_ready_sync.stage2$_DFF_PN0_/CLK``
   aclk      fast    ``u_axi.s_axi_rdata[7]$_DFFE_PP0P_/CLK``                  ``u_clkrst.u_ready_sync.stage2$_DFF_PN0_/CLK``
   ========  ======  ========================================================  ==============================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2449   -0.370  0.600  pass
   clk       clk_div2  fast    2449   +0.145  0.600  info
   clk       clk_div4  slow    91     -0.285  0.600  pass
   clk       clk_div4  fast    91     -0.127  0.600  info
   clk       aclk      slow    161    -0.289  0.600  pass
   clk       aclk      fast    161    -0.148  0.600  info
   clk_div2  clk       slow    709    +0.391  0.600  pass
   clk_div2  clk       fast    709    +0.125  0.600  info
   clk_div2  clk_div4  slow    132    +0.320  0.600  pass
   clk_div2  clk_div4  fast    132    -0.117  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.309  0.600  pass
   clk_div4  clk       fast    535    +0.125  0.600  info
   clk_div4  clk_div2  slow    5      -0.312  0.600  pass
   clk_div4  clk_div2  fast    5      +0.106  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.288  0.600  pass
   aclk      clk       fast    1936   +0.149  0.600  info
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
   clk       clk_div2  slow    ``u_capture.snap_bank$_DFFE_PP0P_/CLK``                   ``u_fft.capb_bank$_DFFE_PP0P_/CLK``
   clk       clk_div2  fast    ``u_corr.g_tap[21].u_tap.hold1_i[23]$_DFF_PP0_/CLK``      ``u_corr.hold_word_q[23]$_DFFE_PP0P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req_addr[8]$_DFFE_PP0P_/CLK``               ``u_agent_div4.mem_addr[8]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_addr[8]$_DFFE_PP0P_/CLK``               ``u_agent_div4.mem_addr[8]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_ack$_DFF_P_/CLK``                           ``u_axi.state[0]$_DFFE_PP_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``                           ``u_axi.s_axi_rdata[7]$_DFFE_PP0P_/CLK``
   clk_div2  clk       slow    ``u_corr.pass_ack[0]$_DFFE_PP0P_/CLK``                    ``u_corr.g_tap[17].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div2  clk       fast    ``u_fft.fft_busy$_DFFE_PP0P_/CLK``                        ``u_regs.div4_req_addr[8]$_DFFE_PP0P_/CLK``
   clk_div2  clk_div4  slow    ``u_metric.u_avg_reader.word_toggle$_DFFE_PP0P_/CLK``     ``u_metric.word_toggle_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_metric.u_spec_reader.pair_data[49]$_DFFE_PP0P_/CLK``  ``u_metric.pair_q[49]$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.g_tap[17].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.spec_fail$_DFFE_PP0P_/CLK``                    ``u_regs.alarm$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``                 ``u_corr.tap_passes_done$_DFFE_PP0P_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.spec_job_busy$_DFFE_PP0P_/CLK``                ``u_specavg.job_busy_sync$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[15]$_DFFE_PP_/CLK``                  ``u_regs.div4_req_addr[8]$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.request_addr[10]$_DFFE_PP_/CLK``                  ``u_regs.div4_req_addr[8]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ========================================================  ==================================================

