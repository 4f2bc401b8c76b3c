# -----------------------------------------------------------------------------
# change_list.tcl  Release 1.3 logic edit of the release 1.2 netlist
# -----------------------------------------------------------------------------

# Names are written as the database holds them, with the brackets of bus
# bits escaped.
#
# Nets of the release 1.2 layout that the change reads, by what they carry:
#   _01748_   start of a register access (state idle, request, no ack, ready)
#   _01768_   sync reset of the answer flops released (srst_clk_n)
#   _03117_   not (start and write and full strobes)
#   _01763_   request_addr[15,13:11] all 0
#   _01754_   request_addr[15:14,11:10] all 0
#   _01764_   not in the register block (request_addr[15:6] not 0)
#   _03894_   not the enabling write (cfg_enable and not enable_q)
#   _24593_   next state of the alarm flop
#   net6084   next state of regs_rdata[0]
#   net6091   next state of regs_rdata[1]
#   _24542_   next state of regs_error

# =============================================================================
# Alarm mask and log registers
# =============================================================================

eco_flop {u_regs.alarm_mask\[0\]$_DFFE_PP0P_} sg13g2_sdfrbp_1 {
    D n13_mask_next_0 Q {u_regs.alarm_mask\[0\]} Q_N n13_mask_n_0
}
eco_flop {u_regs.alarm_mask\[1\]$_DFFE_PP0P_} sg13g2_sdfrbp_1 {
    D n13_mask_next_1 Q {u_regs.alarm_mask\[1\]} Q_N n13_mask_n_1
}
eco_flop {u_regs.alarm_log\[0\]$_DFF_PP0_} sg13g2_sdfrbpq_1 {
    D n13_log_next_0 Q {u_regs.alarm_log\[0\]}
}
eco_flop {u_regs.alarm_log\[1\]$_DFF_PP0_} sg13g2_sdfrbpq_1 {
    D n13_log_next_1 Q {u_regs.alarm_log\[1\]}
}

# =============================================================================
# Alarm next state
# =============================================================================

# The gate that took spec_fail or tap_fail gives way to the masked terms.
eco_remove _29002_

eco_cell eco13_alarm_terms sg13g2_a22oi_1 {
    A1 u_metric.spec_fail A2 n13_mask_n_0 B1 u_metric.tap_fail B2 n13_mask_n_1
    Y n13_alarm_terms_n
}
eco_cell eco13_alarm_next sg13g2_nand2b_1 {
    A_N n13_alarm_terms_n B _03894_ Y _03895_
}

# =============================================================================
# Address decode of 0x0040 and 0x0044
# =============================================================================

eco_cell eco13_addr_low sg13g2_nor3_1 {
    A {u_axi.request_addr\[5\]} B {u_axi.request_addr\[4\]} C {u_axi.request_addr\[3\]} Y n13_addr_low
}
eco_cell eco13_addr_mid sg13g2_nor3_1 {
    A {u_axi.request_addr\[9\]} B {u_axi.request_addr\[8\]} C {u_axi.request_addr\[7\]} Y n13_addr_mid
}
eco_cell eco13_addr_high sg13g2_and4_1 {
    A _01763_ B _01754_ C n13_addr_mid D {u_axi.request_addr\[6\]} X n13_addr_high
}
eco_cell eco13_in_alarm sg13g2_and2_1 {
    A n13_addr_high B n13_addr_low X n13_in_alarm
}
eco_cell eco13_id_low sg13g2_nor2b_1 {
    A {u_axi.request_addr\[2\]} B_N n13_addr_low Y n13_id_low
}
eco_cell eco13_id_addr sg13g2_nor2b_1 {
    A _01764_ B_N n13_id_low Y n13_id_addr
}

# =============================================================================
# Writes
# =============================================================================

eco_cell eco13_write_alarm sg13g2_nor2b_1 {
    A _03117_ B_N n13_in_alarm Y n13_write_alarm
}
eco_cell eco13_write_mask sg13g2_nor2b_1 {
    A {u_axi.request_addr\[2\]} B_N n13_write_alarm Y n13_write_mask
}
eco_cell eco13_write_log sg13g2_and2_1 {
    A n13_write_alarm B net2278 X n13_write_log
}
eco_cell eco13_mask_next_0 sg13g2_mux2_1 {
    A0 {u_regs.alarm_mask\[0\]} A1 {u_axi.axi_wdata\[0\]} S n13_write_mask X n13_mask_next_0
}
eco_cell eco13_mask_next_1 sg13g2_mux2_1 {
    A0 {u_regs.alarm_mask\[1\]} A1 {u_axi.axi_wdata\[1\]} S n13_write_mask X n13_mask_next_1
}

# =============================================================================
# Log set and clear
# =============================================================================

# A set wins over a clear in the same cycle.
eco_cell eco13_log_keep_0 sg13g2_nand2_1 {
    A n13_write_log B {u_axi.axi_wdata\[0\]} Y n13_log_keep_0
}
eco_cell eco13_log_keep_1 sg13g2_nand2_1 {
    A n13_write_log B {u_axi.axi_wdata\[1\]} Y n13_log_keep_1
}
eco_cell eco13_log_set_0 sg13g2_and3_1 {
    A _24593_ B u_metric.spec_fail C n13_mask_n_0 X n13_log_set_0
}
eco_cell eco13_log_set_1 sg13g2_and3_1 {
    A _24593_ B u_metric.tap_fail C n13_mask_n_1 X n13_log_set_1
}
eco_cell eco13_log_next_0 sg13g2_a21o_1 {
    A1 {u_regs.alarm_log\[0\]} A2 n13_log_keep_0 B1 n13_log_set_0 X n13_log_next_0
}
eco_cell eco13_log_next_1 sg13g2_a21o_1 {
    A1 {u_regs.alarm_log\[1\]} A2 n13_log_keep_1 B1 n13_log_set_1 X n13_log_next_1
}

# =============================================================================
# Read data and response
# =============================================================================

eco_cell eco13_read_base_n sg13g2_nand3b_1 {
    A_N net2277 B _01748_ C _01768_ Y n13_read_base_n
}
eco_cell eco13_read_id sg13g2_nor2b_1 {
    A n13_read_base_n B_N n13_id_addr Y n13_read_id
}
eco_cell eco13_read_alarm sg13g2_nor2b_1 {
    A n13_read_base_n B_N n13_in_alarm Y n13_read_alarm
}
eco_cell eco13_alarm_word_0 sg13g2_mux2_1 {
    A0 {u_regs.alarm_mask\[0\]} A1 {u_regs.alarm_log\[0\]} S {u_axi.request_addr\[2\]} X n13_alarm_word_0
}
eco_cell eco13_alarm_word_1 sg13g2_mux2_1 {
    A0 {u_regs.alarm_mask\[1\]} A1 {u_regs.alarm_log\[1\]} S {u_axi.request_addr\[2\]} X n13_alarm_word_1
}

# ID bit 0 falls to 0 and bit 1 rises to 1 (version 2).
eco_cell eco13_rdata_keep_0 sg13g2_nor2b_1 {
    A n13_read_id B_N net6084 Y n13_rdata_keep_0
}
eco_cell eco13_rdata_next_0 sg13g2_a21o_1 {
    A1 n13_read_alarm A2 n13_alarm_word_0 B1 n13_rdata_keep_0 X n13_rdata_next_0
}
eco_cell eco13_rdata_set_1 sg13g2_a21o_1 {
    A1 n13_read_alarm A2 n13_alarm_word_1 B1 n13_read_id X n13_rdata_set_1
}
eco_cell eco13_rdata_next_1 sg13g2_or2_1 {
    A net6091 B n13_rdata_set_1 X n13_rdata_next_1
}
eco_connect {u_regs.regs_rdata\[0\]$_DFFE_PP_} D n13_rdata_next_0
eco_connect {u_regs.regs_rdata\[1\]$_DFFE_PP_} D n13_rdata_next_1

# An access to the new registers answers OKAY, but for a write with partial
# strobes.
eco_cell eco13_write_ok sg13g2_nand2b_1 {
    A_N u_axi.axi_strobe_ok B net2277 Y n13_write_ok
}
eco_cell eco13_error_clear sg13g2_and4_1 {
    A _01748_ B _01768_ C n13_in_alarm D n13_write_ok X n13_error_clear
}
eco_cell eco13_error_next sg13g2_nor2b_1 {
    A n13_error_clear B_N _24542_ Y n13_error_next
}
eco_connect {u_regs.regs_error$_DFFE_PP_} D n13_error_next
