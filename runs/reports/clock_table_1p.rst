.. Written by scripts/clock_table.tcl (make clock-table) from the final layout (DEF sha256 dbf9ff4f9e27) of run release_1_8 at commit bf86537. Do not edit.

Clock insertion delay and skew
==============================

The layout is read from ``manakin_sqm.odb`` with the constraints of ``constraints/func.sdc``. Parasitics are taken for the slow corner from manakin_sqm_slow_1p08V_125C.spef and the fast corner from manakin_sqm_fast_1p32V_m40C.spef. Clock arrivals carry a late derate of 1.05 and an early derate of 0.95, without common path pessimism removal. The limits apply at the slow corner, and the other corner is given for information. The 2 registers that drive the generated clocks are part of the tree and are not counted as sinks, and 0 register clock pins are reached by no functional clock.

Insertion delay runs from the block pin of each clock (``clk`` for the divided clocks) to every flop and macro clock pin. Skew is the latest late arrival less the earliest early arrival, and is given in ns like all times below.

.. table:: Insertion delay and skew of each clock

   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   Clock     Corner  Sinks  Earliest  Latest  Insertion limit  Skew   Skew limit  Result
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======
   clk       slow    4385   2.141     2.595   2.700            0.454  0.600       pass
   clk       fast    4385   0.891     1.082   2.700            0.191  0.600       info
   clk_div2  slow    1128   2.251     2.671   3.200            0.421  0.600       pass
   clk_div2  fast    1128   0.903     1.076   3.200            0.173  0.600       info
   clk_div4  slow    1587   2.194     2.591   3.200            0.397  0.600       pass
   clk_div4  fast    1587   0.906     1.072   3.200            0.166  0.600       info
   aclk      slow    161    2.371     2.626   none             0.255  0.600       pass
   aclk      fast    161    1.004     1.116   none             0.112  0.600       info
   ========  ======  =====  ========  ======  ===============  =====  ==========  ======

The following sinks give the latest and earliest arrival of each clock.

.. table:: Latest and earliest sinks

   ========  ======  ====================================================  =========================================
   Clock     Corner  Latest sink                                           Earliest sink
   ========  ======  ====================================================  =========================================
   clk       slow    ``u_corr.g_tap[9].u_tap.hold1_q[13]$_DFF_PP0_/CLK``   ``u_cap0.u_macro/A_CLK``
   clk       fast    ``u_corr.g_tap[16].u_tap.hold0_i[12]$_DFF_PP0_/CLK``  ``u_cap0.u_macro/A_CLK``
   clk_div2  slow    ``u_fft.cap0_data[21]$_DFF_P_/CLK``                   ``u_avg.u_macro/A_CLK``
   clk_div2  fast    ``u_fft.diff_im[8]$_DFFE_PP_/CLK``                    ``u_avg.u_macro/A_CLK``
   clk_div4  slow    ``u_metric.word_q[53]$_DFF_PP0_/CLK``                 ``u_mask.u_macro/A_CLK``
   clk_div4  fast    ``u_metric.u_cordic.x_stage[4][15]$_DFF_PP0_/CLK``    ``u_mask.u_macro/A_CLK``
   aclk      slow    ``u_axi.axi_wdata[29]$_DFFE_PP_/CLK``                 ``u_axi.s_axi_rdata[22]$_DFFE_PP0P_/CLK``
   aclk      fast    ``u_axi.axi_wdata[29]$_DFFE_PP_/CLK``                 ``u_axi.request_addr[2]$_DFFE_PP_/CLK``
   ========  ======  ====================================================  =========================================

Crossing skew is the launch arrival less the capture arrival over every timed register pair between two clocks, with late against early in the direction of the larger magnitude. A positive value loses setup margin and a negative one hold margin. Pairs counts the register pairs examined.

.. table:: Skew of each crossing

   ========  ========  ======  =====  ======  =====  =======
   Launch    Capture   Corner  Pairs  Skew    Limit  Result
   ========  ========  ======  =====  ======  =====  =======
   clk       clk_div2  slow    2513   -0.473  0.600  pass
   clk       clk_div2  fast    2513   -0.156  0.600  info
   clk       clk_div4  slow    91     -0.339  0.600  pass
   clk       clk_div4  fast    91     -0.139  0.600  info
   clk       aclk      slow    161    -0.399  0.600  pass
   clk       aclk      fast    161    -0.188  0.600  info
   clk_div2  clk       slow    739    +0.530  0.600  pass
   clk_div2  clk       fast    739    +0.184  0.600  info
   clk_div2  clk_div4  slow    132    +0.340  0.600  pass
   clk_div2  clk_div4  fast    132    +0.111  0.600  info
   clk_div2  aclk      slow    0      none    0.600  no path
   clk_div2  aclk      fast    0      none    0.600  no path
   clk_div4  clk       slow    535    +0.364  0.600  pass
   clk_div4  clk       fast    535    +0.142  0.600  info
   clk_div4  clk_div2  slow    5      -0.344  0.600  pass
   clk_div4  clk_div2  fast    5      -0.109  0.600  info
   clk_div4  aclk      slow    0      none    0.600  no path
   clk_div4  aclk      fast    0      none    0.600  no path
   aclk      clk       slow    1936   +0.395  0.600  pass
   aclk      clk       fast    1936   +0.192  0.600  info
   aclk      clk_div2  slow    0      none    0.600  no path
   aclk      clk_div2  fast    0      none    0.600  no path
   aclk      clk_div4  slow    0      none    0.600  no path
   aclk      clk_div4  fast    0      none    0.600  no path
   ========  ========  ======  =====  ======  =====  =======

The following register pairs give the skew of each crossing.

.. table:: Worst register pair of each crossing

   ========  ========  ======  ============================================  ==================================================
   Launch    Capture   Corner  Launch register                               Capture register
   ========  ========  ======  ============================================  ==================================================
   clk       clk_div2  slow    ``u_cap1_port.rd_word[3]$_DFFE_PP_/CLK``      ``u_fft.cap1_data[3]$_DFF_P_/CLK``
   clk       clk_div2  fast    ``u_cap0_port.rd_word[24]$_DFFE_PP_/CLK``     ``u_fft.cap0_data[24]$_DFF_P_/CLK``
   clk       clk_div4  slow    ``u_regs.div4_req$_DFFE_PP0P_/CLK``           ``u_agent_div4.mem_wdata[3]$_DFFE_PP0P_/CLK``
   clk       clk_div4  fast    ``u_regs.div4_req_wdata[4]$_DFFE_PP0P_/CLK``  ``u_agent_div4.mem_wdata[4]$_DFFE_PP0P_/CLK``
   clk       aclk      slow    ``u_regs.regs_ack$_DFF_P_/CLK``               ``u_axi.axi_wdata[29]$_DFFE_PP_/CLK``
   clk       aclk      fast    ``u_regs.regs_ack$_DFF_P_/CLK``               ``u_axi.axi_wdata[29]$_DFFE_PP_/CLK``
   clk_div2  clk       slow    ``u_fft.capb_en$_DFF_PP0_/CLK``               ``u_cap0.u_macro/A_CLK``
   clk_div2  clk       fast    ``u_fft.capb_addr[5]$_DFFE_PP_/CLK``          ``u_cap0.u_macro/A_CLK``
   clk_div2  clk_div4  slow    ``u_specavg.spec_close$_DFFE_PP0P_/CLK``      ``u_metric.spec_close_q$_DFF_PP0_/CLK``
   clk_div2  clk_div4  fast    ``u_specavg.spec_close$_DFFE_PP0P_/CLK``      ``u_metric.spec_close_q$_DFF_PP0_/CLK``
   clk_div4  clk       slow    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``     ``u_corr.g_tap[11].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk       fast    ``u_metric.tap_job_busy$_DFFE_PP0P_/CLK``     ``u_corr.g_tap[11].u_tap.restart_q$_DFF_PP0_/CLK``
   clk_div4  clk_div2  slow    ``u_metric.job_set$_DFFE_PP0P_/CLK``          ``u_metric.u_avg_reader.read_set$_DFF_PP0_/CLK``
   clk_div4  clk_div2  fast    ``u_metric.job_set$_DFFE_PP0P_/CLK``          ``u_metric.u_avg_reader.read_set$_DFF_PP0_/CLK``
   aclk      clk       slow    ``u_axi.request_addr[14]$_DFFE_PP_/CLK``      ``u_regs.div2_req_high$_DFFE_PP0P_/CLK``
   aclk      clk       fast    ``u_axi.axi_wdata[12]$_DFFE_PP_/CLK``         ``u_regs.div2_req_wdata[12]$_DFFE_PP0P_/CLK``
   ========  ========  ======  ============================================  ==================================================

