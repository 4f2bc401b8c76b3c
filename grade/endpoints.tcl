# -----------------------------------------------------------------------------
# endpoints.tcl  Slack of every endpoint of a routed layout
# -----------------------------------------------------------------------------

# =============================================================================
# Timer
# =============================================================================

# The layout tool's timer reads other slacks than sign-off's. It leaves pins
# held by case analysis out of output slews (the scan clock muxes), times the
# inputs of a gate that carry one signal as switching together, and refers
# port budgets to another register with a common path credit. The script
# therefore runs only in OpenROAD's own timer, on the layout's DEF.
if {[info commands ::sta::set_input_delay_cmd] eq ""} {
    error "this timer is not sign-off's: run the script in openroad, with DEF_FILE"
}

# =============================================================================
# Libraries
# =============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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

# LIB_DIR names the cell library's folder: the kit's (the flow's) by default,
# or the flow platform's copy, which sign-off reads.
if {[info exists ::env(LIB_DIR)]} {
    set cell_lib_dir $::env(LIB_DIR)
} else {
    set cell_lib_dir $kit/sg13g2_stdcell/lib
}
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# =============================================================================
# Layout, parasitics and constraints
# =============================================================================

if {[info exists ::env(DEF_FILE)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_def $::env(DEF_FILE)
    set layout $::env(DEF_FILE)
} else {
    read_db $::env(ODB_FILE)
    set layout $::env(ODB_FILE)
}

# The parasitics go in ahead of the constraints, as in sign-off, because the
# constraints pick the reference register of the port budgets from the
# arrivals that they find.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# =============================================================================
# Report
# =============================================================================

proc clock_of {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

set report [open $::env(REPORT_FILE) w]
puts $report "# corner $::env(CORNER) cells [expr {[info exists ::env(LIB_NAME)] ? $::env(LIB_NAME) : $cell_lib_dir}] sdc [file tail $::env(SDC_FILE)] layout [file tail $layout]"
foreach {check delay} {setup max hold min} {
    # Worst path to every endpoint
    set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        error "no $check paths"
    }
    set worst [dict create]
    foreach path $paths {
        set slack   [get_property $path slack]
        set launch  [clock_of [get_property $path startpoint_clock]]
        set capture [clock_of [get_property $path endpoint_clock]]
        set pin     [get_full_name [get_property $path endpoint]]
        if {$slack < 0.0} {
            puts $report [format "%s %.3f %s %s %s" $check $slack $launch $capture $pin]
        }
        set key "$launch $capture"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $pin]
        }
    }

    # Worst of each clock pair
    dict for {key value} $worst {
        puts $report [format "worst %s %.3f %s %s" $check [lindex $value 0] $key [lindex $value 1]]
    }
    puts $report "endpoints $check [llength $paths]"

    # Worst path of each port group
    # A functional group without a path stops the script.
    foreach {group from to} {
        tap_in    {tap_i* tap_q* tap_chip_a tap_chip_b tap_epoch} {}
        alarm_out {} {alarm}
        axi_in    {s_axi_aw* s_axi_w* s_axi_ar* s_axi_bready s_axi_rready} {}
        axi_out   {} {s_axi_awready s_axi_wready s_axi_b* s_axi_arready s_axi_r*}
    } {
        if {[llength $from]} {
            set path [find_timing_paths -path_delay $delay -from [get_ports $from] -group_path_count 1]
        } else {
            set path [find_timing_paths -path_delay $delay -to [get_ports $to] -group_path_count 1]
        }
        if {[llength $path]} {
            set path [lindex $path 0]
            puts $report [format "port %s %s %.3f %s %s" $check $group [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        } elseif {$::env(MODE_NAME) eq "func"} {
            error "no $check path through the $group ports"
        }
    }
}
close $report
