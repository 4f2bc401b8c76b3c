# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl  Reads a hand-off SDC with the views alone
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
set top    $::env(TOP)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# =============================================================================
# Kit libraries and the views
# =============================================================================

switch -glob $corner {
    fast_* { set sram_corner fast_1p32V_m55C }
    default { set sram_corner $corner }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_verilog $::env(NETLIST_FILE)
link_design $top
read_spef $::env(SPEF_FILE)

# =============================================================================
# Constraints
# =============================================================================

# Every message between the two markers belongs to the constraints.
puts "HANDOFF SDC BEGIN $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} error]} {
    puts "HANDOFF SDC ERROR $error"
}
puts "HANDOFF SDC END"

# =============================================================================
# Port paths
# =============================================================================

set channel [open $::env(SLACK_FILE) w]
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -$direction $ports -path_delay $delay \
                          -group_path_count 100000000 -endpoint_path_count 1] {
            puts $channel [format "%s %s %s %.6f" $direction $check \
                               [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
}
close $channel
puts "HANDOFF SDC DONE"
