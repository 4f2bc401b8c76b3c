# -----------------------------------------------------------------------------
# endpoints.tcl  Every failing endpoint of a routed layout, one corner a session
# -----------------------------------------------------------------------------
#
# Reads a routed database with the extraction of one corner and a mode's
# constraints, and writes one line for each endpoint that misses setup or hold:
#   check slack launch_clock capture_clock endpoint
# then the worst slack of each launch/capture pair. Only one corner is loaded,
# so a divided clock's latency is that corner's alone.
#
# Environment: ODB_FILE (or DEF_FILE), SPEF_FILE, SDC_FILE, CORNER (slow or fast),
# MODE_NAME (func or shift), REPORT_FILE. In functional mode the worst path
# through each group of ports is written too, and a group without one stops
# the script.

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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

proc clock_of {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

set report [open $::env(REPORT_FILE) w]
puts $report "# corner $::env(CORNER) cells [expr {[info exists ::env(LIB_NAME)] ? $::env(LIB_NAME) : $cell_lib_dir}] sdc [file tail $::env(SDC_FILE)] layout [file tail $layout]"
foreach {check delay} {setup max hold min} {
    # The worst path to every endpoint, failing or not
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
    # Worst slack of every launch/capture pair, and the number of endpoints
    dict for {key value} $worst {
        puts $report [format "worst %s %.3f %s %s" $check [lindex $value 0] $key [lindex $value 1]]
    }
    puts $report "endpoints $check [llength $paths]"
    # Worst path of each group of ports, through the port's budget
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
