# -----------------------------------------------------------------------------
# change_list.tcl  Release 1.7 logic edit of the routed release 1.6 netlist
# -----------------------------------------------------------------------------

# Written from the changed logic only, in the database's own instance and net
# names; the brackets of bus bits are escaped.
#
# Cells and nets of the release 1.6 layout that the change reads or edits:
#   _40931_   nand3 of the capture's stop: snapshot complete (_00575_), last
#             snapshot of the interval (_15727_) and HOLD; its output leads to
#             the D input of u_capture.capture_stopped
#   _29163_   a21oi of the correlator's stop: ~(HOLD & close (_03959_) |
#             u_corr.stopped); its output leads to the D input of
#             u_corr.stopped
#   _49229_   nand4 of HELD's next state: u_corr.stopped, capture_stopped,
#             HOLD and the enable and busy terms (_01506_); output _24026_
#   _26895_   a21o of the next state of regs_rdata[0]: the word kept (A1, A2)
#             or the word loaded (B1, _01691_)
#   _02249_   the ID term of a register read, inverted and with the core's
#             reset released, which sets bit 24 of the loaded word
#             (0x53514D02 has it set)

# =============================================================================
# Each path also stops once the other has stopped
# =============================================================================

# Capture: interval_last && (cfg_hold || corr_stopped)
eco_cell eco17_capture_hold sg13g2_or2_1 {
    A u_regs.cfg_hold B u_corr.stopped X n17_capture_hold
}
eco_connect _40931_ B n17_capture_hold

# Correlator: close && (cfg_hold || capture_stopped)
eco_cell eco17_corr_hold sg13g2_or2_1 {
    A u_regs.cfg_hold B u_capture.capture_stopped X n17_corr_hold
}
eco_connect _29163_ A1 n17_corr_hold

# =============================================================================
# HELD no longer reads HOLD
# =============================================================================

# The four-input gate gives way to one without HOLD, on the same output net.
eco_remove _49229_
eco_cell eco17_held_now sg13g2_nand3_1 {
    A u_corr.stopped B u_capture.capture_stopped C _01506_ Y _24026_
}

# =============================================================================
# ID version 3: bit 0 of the ID read
# =============================================================================

# The loaded word's bit 0 takes the ID term, as bit 24 does.
eco_cell eco17_rdata_load_0 sg13g2_nand2b_1 {
    A_N _01691_ B _02249_ Y n17_rdata_load_0
}
eco_connect _26895_ B1 n17_rdata_load_0

# =============================================================================
# Hold cells at three AXI registers behind input ports
# =============================================================================

# With the kit's cell library, which the flow reads, these three paths miss
# hold by up to 0.001 ns in shift mode at the fast corner in release 1.6. A
# delay cell before each D input, in free sites next to the register.
eco_hold eco17_hold_w_data_25 sg13g2_dlygate4sd1_1 {u_axi.w_data\[25\]$_DFFE_PP0P_} D
eco_hold eco17_hold_w_data_22 sg13g2_dlygate4sd1_1 {u_axi.w_data\[22\]$_DFFE_PP0P_} D
eco_hold eco17_hold_bvalid    sg13g2_dlygate4sd1_1 {u_axi.s_axi_bvalid$_DFFE_PP0P_} D
