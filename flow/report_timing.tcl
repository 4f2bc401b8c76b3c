# -----------------------------------------------------------------------------
# report_timing.tcl  Timing of a stage by clock at both corners
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# =============================================================================
# Design and corners
# =============================================================================

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ODB_FILE)

# Behind the clock tree the clocks are propagated and the wires come from the
# stage: placement, global routes or extraction of the detailed routes.
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
    set ::clock_tree_built 1
}
# FUNC_SDC names another functional mode file, such as a speed grade's.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
source $platform/setRC.tcl
if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -$parasitics
}

# =============================================================================
# Slack by clock
# =============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-10s %10s %10s %8s %10s" clock setup_ws setup_tns failing hold_ws]
foreach clock {clk clk_div2 clk_div4 aclk} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock \
                      -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    set hold 1e9
    foreach path [find_timing_paths -path_delay min -corner fast -path_group $clock \
                      -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts $report [format "%-10s %10.3f %10.3f %8d %10.3f" $clock $worst $tns $failing $hold]
}
puts $report ""
close $report

report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
