# -----------------------------------------------------------------------------
# clock_balance.tcl  Release trees, then later capture bank clocks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_balance.tcl]

# =============================================================================
# Capture bank clocks
# =============================================================================

# The FFT's read requests launch from the latest clk_div2 leaves and reach the
# capture banks, which the tree clocks among the earliest clk sinks. On the
# first tree that crossing came to 0.601 ns of skew against 0.6. A buffer in
# front of each bank's clock pin makes it about 0.1 ns later, which the word
# register's read (about 0.95 ns of slack) and the hold repair of the bank's
# inputs can take.
set delay_cell sg13g2_buf_2
set halo 20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach bank {u_cap0 u_cap1} {
    set macro [$block findInst $bank.u_macro]
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] / double($dbu) + $halo + 2.0}]
    } else {
        set y [expr {[$box yMin] / double($dbu) - $halo - 6.0}]
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $bank.u_macro/A_CLK] \
        -location [list $x $y] -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay
}

source $::env(MODE_SDC)
source [file join [file dirname [info script]] .. sram_hold.tcl]
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

foreach bank {u_cap0 u_cap1} {
    puts [format "Capture bank clock: %s at %.3f ns" $bank \
        [expr {[get_property [get_pins $bank.u_macro/A_CLK] arrival_max_rise] / $::late_derate}]]
}
