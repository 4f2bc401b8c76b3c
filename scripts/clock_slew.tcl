# -----------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of the clock trees, one corner a session
# -----------------------------------------------------------------------------
#
# Reads the final layout with the hand-off extraction of one corner and one
# mode's constraints, finds every net of the clock network (root buffers,
# tree buffers, delay cells, clock muxes, clock gates and the clock pins of
# the registers and SRAMs), and reads the slew at each pin on them. A pin
# whose slew exceeds the limit fails. The limit is 3% of the shortest period
# among the mode's clocks, the share of the cycle that the setup uncertainty
# takes (Manakin-SQM signal quality monitor, section 8): 3% of clk in
# functional mode and of scan_clk in shift mode. CLOCK_SLEW_LIMIT (ns)
# replaces it for the check's own failing case.
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, CORNER (slow or fast), MODE,
# REPORT_FILE, optionally CLOCK_SLEW_LIMIT. Writes a line for each pin over
# the limit, a summary and a verdict.

set fraction 0.03

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
switch $::env(CORNER) {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "CORNER is slow or fast, not $::env(CORNER)" }
}
# The cell library that sign-off reads
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set shortest 1e9
foreach clock [all_clocks] {
    set shortest [expr {min($shortest, [get_property $clock period])}]
}
if {$shortest >= 1e9} {
    error "no clock in $::env(SDC_FILE)"
}
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set limit $::env(CLOCK_SLEW_LIMIT)
} else {
    set limit [expr {$fraction * $shortest}]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "# clock slew, mode %s, corner %s, shortest period %.3f ns, limit %.5f ns" \
    $::env(MODE) $::env(CORNER) $shortest $limit]

set nets [sta::find_all_clk_nets]
if {[llength $nets] == 0} {
    error "no clock net found"
}
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
            puts $report [format "FAIL %s %.3f ns" [get_full_name $pin] $slew]
        }
    }
}
if {$pins < 1000} {
    error "only $pins clock pins found"
}
puts $report [format "clock nets %d, pins %d, worst %.3f ns at %s, over the limit %d" \
    [llength $nets] $pins $worst $worst_pin $over]
if {$over} {
    puts $report "CLOCK SLEW FAIL"
} else {
    puts $report "CLOCK SLEW PASS"
}
close $report
