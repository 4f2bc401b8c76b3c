# -----------------------------------------------------------------------------
# handoff_bad.sdc  Hand-off constraints that need sign-off's sdc.tcl
# -----------------------------------------------------------------------------

# A shift mode file that keeps the mean arrival of the block's own file in
# place of figures. It also names an output that the block does not have, and
# sources sign-off's sdc.tcl too late to define the mean arrival.

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {clk aclk}]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set_load 0.020 [get_ports alarm_out]

set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 10.000 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl
