# -----------------------------------------------------------------------------
# manakin_sqm_shift_slow_1p08V_125C.sdc  Scan shift mode constraints for the top
# -----------------------------------------------------------------------------

# Written by flow/handoff_sdc.tcl (make handoff) from constraints/shift.sdc
# and the final layout, DEF sha256 c290298f7f52. Do not edit.
# The port budgets count from the clock arrival at a reference register,
# given below for this corner with the derates applied.

# =============================================================================
# Mode
# =============================================================================

# Shift mode selects scan_clk at every clock mux, opens every clock gate and
# puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops clk and aclk low while the chains shift.
set_case_analysis 0 [get_ports {clk aclk}]

# =============================================================================
# Clocks
# =============================================================================

set scan_clk_period 40.0

# scan_clk
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

set_propagated_clock [all_clocks]

set_clock_uncertainty -setup [expr {0.03 * $scan_clk_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Drivers and loads
# =============================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set tap_inputs   [get_ports {tap_i[*] tap_q[*] tap_chip_a tap_chip_b tap_epoch}]
set axi_inputs   [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
                             s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                             s_axi_bready s_axi_araddr[*] s_axi_arprot[*]
                             s_axi_arvalid s_axi_rready}]
set axi_outputs  [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*]
                             s_axi_bvalid s_axi_arready s_axi_rdata[*]
                             s_axi_rresp[*] s_axi_rvalid}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_clk rst_n aresetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tap_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs

set_load 0.020 $scan_outputs
set_load 0.010 $tap_inputs
set_load 0.020 [get_ports alarm]
set_load 0.020 $axi_inputs
set_load 0.020 $axi_outputs

# =============================================================================
# Scan ports (scan_clk)
# =============================================================================

# Rising arrival of scan_clk at the register nearest the mean of its registers,
# u_corr.g_tap[3].u_tap.hold1_q[19]$_DFF_PP0_/CLK
set scan_reference_early 2.8626
set scan_reference_late  3.2510
set_input_delay -clock scan_clk -max [expr {10.000 + $scan_reference_late}] $scan_inputs
set_input_delay -clock scan_clk -min [expr {0.000 + $scan_reference_early}] $scan_inputs
set_output_delay -clock scan_clk -max [expr {10.000 - $scan_reference_late}] $scan_outputs
set_output_delay -clock scan_clk -min [expr {0.000 - $scan_reference_early}] $scan_outputs

# =============================================================================
# Functional ports (scan_clk)
# =============================================================================

# The tester drives and strobes every other data port on scan_clk while the
# chains shift, with the same budget as the scan ports.
set functional_inputs  [concat $tap_inputs $axi_inputs]
set functional_outputs [concat [get_ports alarm] $axi_outputs]
set_input_delay -clock scan_clk -max [expr {10.000 + $scan_reference_late}] $functional_inputs
set_input_delay -clock scan_clk -min [expr {0.000 + $scan_reference_early}] $functional_inputs
set_output_delay -clock scan_clk -max [expr {10.000 - $scan_reference_late}] $functional_outputs
set_output_delay -clock scan_clk -min [expr {0.000 - $scan_reference_early}] $functional_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

set_input_delay -clock scan_clk -max [expr {0.000 + $scan_reference_late}] [get_ports {rst_n aresetn}]
set_input_delay -clock scan_clk -min [expr {0.000 + $scan_reference_early}] [get_ports {rst_n aresetn}]

# rst_n and aresetn assert asynchronously and are released through two-flop
# synchronizers, so only the wire from each pin to its clear pins is bounded,
# as in functional mode, and their hold checks do not apply.
set_max_delay 8.500 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# See the bound above.
set_false_path -hold -from [get_ports {rst_n aresetn}]
