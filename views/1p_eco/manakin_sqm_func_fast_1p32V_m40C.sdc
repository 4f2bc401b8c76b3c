# -----------------------------------------------------------------------------
# manakin_sqm_func_fast_1p32V_m40C.sdc  Functional mode constraints for the top
# -----------------------------------------------------------------------------

# Written by flow/handoff_sdc.tcl (make handoff) from constraints/func.sdc
# and the final layout, DEF sha256 c290298f7f52. Do not edit.
# The port budgets count from the clock arrival at a reference register,
# given below for this corner with the derates applied.

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds the scan clock muxes on their functional inputs and
# the clock gates and scan flops out of test, so scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The top holds scan_clk and scan_in low outside test, so neither starts a
# functional path.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# =============================================================================
# Clocks
# =============================================================================

set clk_period      8.500
set clk_div2_period 17.000
set clk_div4_period 34.000
set aclk_period     17.000

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# clk_div2 and clk_div4
# Both divided clocks are defined on the outputs of their scan clock muxes,
# because a generated clock on the divider flop's own output stops the tree
# builder. The dividers leave reset rising together on a rising edge of clk.
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 \
    [get_pins u_clkrst.u_div2_mux.u_cell/X]
# See clk_div2 above.
create_generated_clock -name clk_div4 -source [get_ports clk] -divide_by 4 \
    [get_pins u_clkrst.u_div4_mux.u_cell/X]

# aclk
# The top divides aclk from the source of clk and balances it, so its rising
# edges fall on rising edges of clk and every crossing is timed as synchronous.
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_propagated_clock [all_clocks]

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $clk_period}]      [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_div2_period}] [get_clocks clk_div2]
set_clock_uncertainty -setup [expr {0.03 * $clk_div4_period}] [get_clocks clk_div4]
set_clock_uncertainty -setup [expr {0.03 * $aclk_period}]     [get_clocks aclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk clk_div2 clk_div4 aclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Drivers and loads
# =============================================================================

set tap_inputs  [get_ports {tap_i[*] tap_q[*] tap_chip_a tap_chip_b tap_epoch}]
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
                            s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arprot[*]
                            s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*]
                            s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk aclk rst_n aresetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tap_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs

set_load 0.010 $tap_inputs
set_load 0.020 [get_ports alarm]
set_load 0.020 $axi_inputs
set_load 0.020 $axi_outputs

# =============================================================================
# Sample tap interface (clk)
# =============================================================================

# Rising arrival of clk at the register nearest the mean of its registers,
# u_corr.g_tap[7].u_tap.acc_q[2]$_DFF_PP0_/CLK
set clk_reference_early 0.9171
set clk_reference_late  1.0585
set_input_delay -clock clk -max [expr {3.800 + $clk_reference_late}] $tap_inputs
set_input_delay -clock clk -min [expr {0.000 + $clk_reference_early}] $tap_inputs

# =============================================================================
# Alarm (clk)
# =============================================================================

set_output_delay -clock clk -max [expr {4.300 - $clk_reference_late}] [get_ports alarm]
set_output_delay -clock clk -min [expr {0.000 - $clk_reference_early}] [get_ports alarm]

# =============================================================================
# AXI4-Lite interface (aclk)
# =============================================================================

# Rising arrival of aclk at the register nearest the mean of its registers,
# u_axi.axi_wdata[18]$_DFFE_PP_/CLK
set aclk_reference_early 0.9536
set aclk_reference_late  1.0857
set_input_delay -clock aclk -max [expr {8.000 + $aclk_reference_late}] $axi_inputs
set_input_delay -clock aclk -min [expr {0.000 + $aclk_reference_early}] $axi_inputs
set_output_delay -clock aclk -max [expr {8.500 - $aclk_reference_late}] $axi_outputs
set_output_delay -clock aclk -min [expr {0.000 - $aclk_reference_early}] $axi_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

set_input_delay -clock clk -max [expr {0.000 + $clk_reference_late}] [get_ports rst_n]
set_input_delay -clock clk -min [expr {0.000 + $clk_reference_early}] [get_ports rst_n]
set_input_delay -clock aclk -max [expr {0.000 + $aclk_reference_late}] [get_ports aresetn]
set_input_delay -clock aclk -min [expr {0.000 + $aclk_reference_early}] [get_ports aresetn]

# rst_n asserts asynchronously and is released through a two-flop synchronizer
# on clk, so only the wire from the pin to the clear pins is bounded, within
# one clk period, and its hold check does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# See rst_n above.
set_false_path -hold -from [get_ports rst_n]

# aresetn asserts asynchronously and is released through a two-flop
# synchronizer on aclk. It is bounded like rst_n.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports aresetn]
# See aresetn above.
set_false_path -hold -from [get_ports aresetn]
