# -----------------------------------------------------------------------------
# power_estimate.tcl  The layout tool's power estimate of a stage
# -----------------------------------------------------------------------------

# Typical corner, the functional mode, and the timer's default activities on
# the data (a tenth of the clock rate at each input, propagated), so the
# figure serves to compare layouts of one design before sign-off's workload
# run. The clocks toggle at their periods, which is most of the power.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(ODB_FILE)

set parasitics $::env(PARASITICS)
set ::clock_tree_built [expr {$parasitics ne "placement" || [info exists ::env(CLOCK_TREE_BUILT)]}]
# FUNC_SDC names another functional mode file, such as a speed grade's.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
source $platform/setRC.tcl
if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -$parasitics
}

# =============================================================================
# Report
# =============================================================================

# The tree's cells are named by the tree builder and the project's hooks.
set tree_cells {}
foreach inst [get_cells *] {
    if {[regexp {^(clkbuf_|clkload|clk_root|clk_delay|clk_div2_|clk_div4_|aclk_)} [get_full_name $inst]]} {
        lappend tree_cells $inst
    }
}
set tree 0.0
foreach inst $tree_cells {
    set tree [expr {$tree + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
report_power > $::env(REPORT_FILE)
set report [open $::env(REPORT_FILE) a]
puts $report [format "clock tree cells %d, %.3f mW" [llength $tree_cells] [expr {$tree * 1e3}]]
puts $report "stage [file tail $::env(ODB_FILE)], parasitics $parasitics, typical corner, default activities"
close $report
