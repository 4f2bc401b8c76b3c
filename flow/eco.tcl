# -----------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed database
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

# One round a mode. The flow repairs the functional mode only, so the shift
# mode gets its hold repair here, on the scan paths that only it times.
set mode $::env(MODE)

# Margins, ns. Hold pads only the ends that miss, as in the flow, and the
# SRAM inputs keep their margin as hold uncertainty (sram_hold.tcl).
set setup_margin 0.02
set hold_margin  -0.001
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source [file join [file dirname [info script]] port_chains.tcl]

# =============================================================================
# Design, corners and parasitics
# =============================================================================

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
# FUNC_SDC names another functional mode file, such as a speed grade's.
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
    read_sdc $::env(FUNC_SDC)
} else {
    read_sdc constraints/$mode.sdc
}

# Sign-off judges hold with its own extraction and timer, which read a few ps
# off this round's, so the round adds a guard of 20 ps to the constraints'
# hold uncertainty of 50 ps. Only the ends that miss it are padded. The SRAM
# inputs keep their own margin, which replaces the clock's uncertainty.
set hold_guard 0.020
set_clock_uncertainty -hold [expr {0.050 + $hold_guard}] [all_clocks]
source [file join [file dirname [info script]] sram_hold.tcl]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
extract_parasitics -ext_model_file $rules -for_timing

proc violations {} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
    list $setup $hold $limits
}

lassign [violations] setup hold limits
set report [open $::env(REPORT_DIR)/eco_$mode.txt w]
puts $report [format "%-6s %-8s %10s %10s %8s" mode stage setup_ws hold_ws limits]
puts $report [format "%-6s %-8s %10.3f %10.3f %8d" $mode before $setup $hold $limits]

# =============================================================================
# Repair round
# =============================================================================

# A routed block that meets setup with the margin, hold with the margin and
# every limit passes unchanged.
if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Only the plain fill comes out. The decap cells stay where the router
    # first saw them, held while the new cells are legalized around them.
    set decaps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        } elseif {[$master getType] eq "CORE_SPACER"} {
            $inst setPlacementStatus FIRM
            lappend decaps $inst
        }
    }
    global_route -start_incremental
    if {$limits > 0} {
        repair_design
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    close_port_chains $block
    detailed_placement
    foreach inst $decaps {
        $inst setPlacementStatus PLACED
    }

    # Every net of a new, resized or moved cell is routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_${mode}_drc.rpt
    filler_placement $fill_cells
    global_connect

    extract_parasitics -ext_model_file $rules -for_timing
    lassign [violations] setup hold limits
}
puts $report [format "%-6s %-8s %10.3f %10.3f %8d" $mode after $setup $hold $limits]
close $report

check_placement
write_db $::env(ODB_OUT)
