# -----------------------------------------------------------------------------
# timing.tcl  Worst slack by group and at the loaded leaves' sinks
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rules    $platform/rcx_patterns.rules
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set mode    $::env(MODE)
set corners {slow fast}

define_corners {*}$corners
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rules -for_timing

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %-9s %-6s %9s %9s" mode group corner setup hold]

# =============================================================================
# Worst slack of each clock group
# =============================================================================

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    foreach corner $corners {
        set setup [worst -path_delay max -corner $corner -to [get_clocks $clock]]
        set hold  [worst -path_delay min -corner $corner -to [get_clocks $clock]]
        puts $report [format "%-6s %-9s %-6s %9s %9s" $mode $clock $corner $setup $hold]
    }
}

# =============================================================================
# Sinks of the leaves that took a new flop
# =============================================================================

# Every path into and out of a register on such a leaf, both corners
if {[info exists ::env(LEAVES)] && $::env(LEAVES) ne ""} {
    set handle [open $::env(LEAVES) r]
    set leaves {}
    while {[gets $handle line] >= 0} {
        if {[lindex $line 0] eq "leaf"} {
            lappend leaves [lindex $line 2]
        }
    }
    close $handle
    if {![llength $leaves]} {
        error "no leaf lines in $::env(LEAVES)"
    }
    puts $report ""
    puts $report [format "%-6s %-28s %-6s %6s %9s %9s %9s %9s" mode leaf corner sinks \
                      setup_in hold_in setup_out hold_out]
    foreach leaf [lsort -unique $leaves] {
        set net [[ord::get_db_block] findNet $leaf]
        if {$net eq "NULL"} {
            error "no net $leaf"
        }
        set clock_pins {}
        set data_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [[$iterm getInst] getName]
            lappend clock_pins [get_pins $inst/CLK]
            lappend data_pins {*}[get_pins $inst/D] {*}[get_pins $inst/SCD]
        }
        foreach corner $corners {
            puts $report [format "%-6s %-28s %-6s %6d %9s %9s %9s %9s" $mode $leaf $corner \
                              [llength $clock_pins] \
                              [worst -path_delay max -corner $corner -to $data_pins] \
                              [worst -path_delay min -corner $corner -to $data_pins] \
                              [worst -path_delay max -corner $corner -from $clock_pins] \
                              [worst -path_delay min -corner $corner -from $clock_pins]]
        }
    }
}

# =============================================================================
# Electrical limits
# =============================================================================

puts $report ""
puts $report [format "%-6s slew %d capacitance %d fanout %d" $mode [sta::max_slew_violation_count] \
                  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $report
