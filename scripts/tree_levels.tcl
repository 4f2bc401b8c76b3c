# -----------------------------------------------------------------------------
# tree_levels.tcl  Slew, arrival and wire of each clock tree level
# -----------------------------------------------------------------------------

# Inputs
foreach variable {ODB_FILE SDC_FILE CORNER PARASITICS REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
}
# A failed run must leave no report behind.
file delete -force $::env(REPORT_FILE)

foreach variable {ODB_FILE SDC_FILE} {
    if {![file readable $::env($variable)]} {
        error "$variable names $::env($variable), which cannot be read"
    }
}

# =============================================================================
# Design and corner
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
switch $::env(CORNER) {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set rc_factor 1.12 }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set rc_factor 0.88 }
    default { error "CORNER is slow or fast, not $::env(CORNER)" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
    error "no clock in $::env(SDC_FILE)"
}

# =============================================================================
# Parasitics
# =============================================================================

if {$::env(PARASITICS) eq "estimate"} {
    set wire_rc $platform/setRC.tcl
    if {[info exists ::env(WIRE_RC_TCL)] && $::env(WIRE_RC_TCL) ne ""} {
        set wire_rc $::env(WIRE_RC_TCL)
    }
    if {![file readable $wire_rc]} {
        error "wire values $wire_rc cannot be read"
    }
    source $wire_rc

    # Clock wires as sign-off extracts them
    # The platform's values price Metal5 at 0.086 fF/um, the leaf nets of a
    # tree at the signal wire's 0.173 fF/um and a via at 2 ohm, where sign-off
    # extracts 0.10 to 0.13 fF/um on every layer and 20 ohm a via. The values
    # below are fitted by layer to the clock nets of the release 1.3 layout
    # (2dd2215f4676, typical corner), and each corner scales them as sign-off
    # does.
    set clock_wire_capacitance {
        Metal2 0.104
        Metal3 0.130
        Metal4 0.117
        Metal5 0.101
        leaf   0.116
    }
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set femtofarads [dict get $clock_wire_capacitance $layer]
        set_layer_rc -layer $layer -capacitance [expr {$femtofarads * $rc_factor * 1e-3}]
    }

    # Vias and leaf wire resistance from the technology LEF
    # The flow's values have replaced the LEF's in the database, so the LEF
    # itself is read. Resistance is in kohm.
    set channel [open $platform/lef/sg13g2_tech.lef]
    set lef [read $channel]
    close $channel
    set vias  0
    set layer ""
    set type  ""
    foreach line [split $lef \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1] }
            TYPE  { set type [lindex $words 1] }
            END   { set layer ""; set type "" }
            RESISTANCE {
                if {$type eq "CUT"} {
                    set_layer_rc -via $layer -resistance [expr {[lindex $words 1] * 1e-3}]
                    incr vias
                } elseif {$layer eq "Metal2" && [lindex $words 1] eq "RPERSQ"} {
                    set sheet [lindex $words 2]
                }
            }
            WIDTH {
                if {$layer eq "Metal2" && [llength $words] == 3} {
                    set width [lindex $words 1]
                }
            }
        }
    }
    if {!$vias || ![info exists sheet] || ![info exists width]} {
        error "no via or Metal2 resistance in $platform/lef/sg13g2_tech.lef"
    }
    set leaf_resistance  [expr {$sheet / $width * 1e-3}]
    set leaf_capacitance [expr {[dict get $clock_wire_capacitance leaf] * $rc_factor * 1e-3}]
    set_wire_rc -signal -resistance $leaf_resistance -capacitance $leaf_capacitance
    set_wire_rc -clock  -resistance $leaf_resistance -capacitance $leaf_capacitance

    estimate_parasitics -placement
    set parasitics "placement estimate with [file tail $wire_rc] and sign-off's clock wire values"
} else {
    if {![file readable $::env(PARASITICS)]} {
        error "PARASITICS names $::env(PARASITICS), which cannot be read"
    }
    read_spef $::env(PARASITICS)
    set parasitics "extraction [file tail $::env(PARASITICS)]"
}

# Drivers that the SPEF leaves without parasitics, in whole or in part
set unannotated {}
if {$::env(PARASITICS) ne "estimate"} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line -> pin]} {
            dict set unannotated $pin 1
        }
    }
}

# =============================================================================
# Levels
# =============================================================================

# Late arrival of the clock's rising edge at a pin, on the pin's rise. Behind
# an inverter the pin falls on that edge, and its fall is taken instead.
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> \
                  name edge rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock || $edge ne "^"} continue
        if {[string is double -strict $rise_late]} {
            return $rise_late
        }
        if {[string is double -strict $fall_late]} {
            return $fall_late
        }
    }
    error "no arrival of $clock at [get_full_name $pin]"
}

# Output pins of a cell that carry the clock on
proc clock_outputs {inst clock} {
    set outputs {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                lappend outputs $pin
                break
            }
        }
    }
    return $outputs
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Level 0 of a tree is the net driven by its first cell: the port buffer of
# clk and aclk, the clock mux of a divided clock. The net from the block pin
# to the port buffer is not counted. Every cell that passes the clock on
# (buffer, delay cell, mux, clock gate) starts the next level, and a level
# ends at the flop and SRAM clock pins that it reaches.
set levels {}
set net_rows {}
foreach clock $clocks {

    # Level 0 nets
    set front {}
    foreach source [get_property [get_clocks $clock] sources] {
        if {[get_property $source is_port]} {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] \
                              -filter "direction == input"] {
                foreach output [clock_outputs [get_cells -of_objects $load] $clock] {
                    lappend front [get_nets -of_objects $output]
                }
            }
        } else {
            lappend front [get_nets -of_objects $source]
        }
    }
    if {![llength $front]} {
        error "clock $clock has no root net"
    }

    set level 0
    set seen {}
    while {[llength $front]} {
        set next     {}
        set names    {}
        set slews    {}
        set arrivals {}
        set sinks    0
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend names $name

            # Parasitics
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[dict exists $unannotated [get_full_name $driver]]} {
                    error "clock net $name has no parasitics in $::env(PARASITICS)"
                }
            }

            # Loads and the next level
            set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
            set pins  [get_pins -quiet -of_objects $net -filter "direction == input"]
            set net_slew 0.0
            foreach load [concat $ports $pins] {
                set slew [get_property $load slew_max]
                if {![string is double -strict $slew]} {
                    error "no slew at [get_full_name $load]"
                }
                lappend slews $slew
                lappend arrivals [rise_arrival $load $clock]
                set net_slew [expr {max($net_slew, $slew)}]
            }

            # Driver and load of the net
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                error "clock net $name has [llength $drivers] drivers"
            }
            set driver [get_cells -of_objects [lindex $drivers 0]]
            set input_slew 0.0
            foreach input [get_pins -quiet -of_objects $driver -filter "direction == input"] {
                if {$clock in [lmap pin_clock [get_property $input clocks] { get_name $pin_clock }]} {
                    set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
                }
            }
            dict set net_rows $name [list [get_property $driver ref_name] \
                                         [llength [concat $ports $pins]] \
                                         [$net pin_capacitance [sta::cmd_scene] max] \
                                         [$net wire_capacitance [sta::cmd_scene] max] \
                                         $input_slew $net_slew]
            foreach load $pins {
                set outputs [clock_outputs [get_cells -of_objects $load] $clock]
                if {[llength $outputs]} {
                    foreach output $outputs {
                        lappend next [get_nets -of_objects $output]
                    }
                } elseif {[get_property $load is_register_clock]} {
                    incr sinks
                }
            }
        }
        if {![llength $slews]} {
            error "level $level of $clock has no loads"
        }
        lappend levels [list $clock $level $names [llength $slews] $sinks \
                            [tcl::mathfunc::max {*}$slews] [mean $slews] \
                            [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
        set front $next
        incr level
    }
}

# =============================================================================
# Wire length
# =============================================================================

set block [ord::get_db_block]
set routed 0
foreach db_net [$block getNets] {
    if {[$db_net getSigType] eq "CLOCK" && [$db_net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Routed length by layer, the long side of each segment less its width, and
# the number of vias
proc routed_wire {db_net} {
    set lengths {}
    set vias    0
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $vias]
    }
    set dbu    [[$db_net getBlock] getDbUnitsPerMicron]
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            incr vias
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set long  [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0)
                                       + double($long - $short) / $dbu}]
    }
    return [list $lengths $vias]
}

# Without wires, the length of the routes that the estimate draws. The
# estimate reports no length for clock nets, so it is run again with one
# capacitance unit per um on every layer, and the wire capacitance of each
# net is read as its length. The resistance must be zero (a warning says so),
# because with any resistance the clock trunks are priced by layer and their
# capacitance no longer follows their length. This ends the timing above.
set unit_capacitance 1e-3
if {!$routed} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            set_layer_rc -layer [$layer getName] -resistance 0 -capacitance $unit_capacitance
        }
    }
    set_wire_rc -resistance 0 -capacitance $unit_capacitance
    estimate_parasitics -placement
    set farads_per_um [expr {$unit_capacitance * 1e-12}]
}

# Rows
set rows {}
set total_nets  0
set total_sinks 0
foreach level $levels {
    lassign $level clock number names loads sinks slew_max slew_mean arrival_max arrival_mean
    set wire   0.0
    set layers {}
    set nets   {}
    foreach name $names {
        set net [get_nets $name]
        set net_layers {}
        set net_vias   0
        if {$routed} {
            lassign [routed_wire [sta::sta_to_db_net $net]] net_layers net_vias
            set net_wire [tcl::mathop::+ 0.0 {*}[dict values $net_layers]]
            dict for {layer length} $net_layers {
                dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0)
                                              + $length}]
            }
        } else {
            set net_wire [expr {[$net wire_capacitance [sta::cmd_scene] max] / $farads_per_um}]
        }
        set wire [expr {$wire + $net_wire}]

        # One line a net, after its level
        lassign [dict get $net_rows $name] driver_cell fanout pin_load wire_load input_slew net_slew
        set net_row [format "NET %s %d %s %s fanout %d pin_ff %.2f wire_ff %.2f wire_um %.1f\
                             input_slew %.4f slew_max %.4f vias %d" \
                         $clock $number $name $driver_cell $fanout \
                         [expr {$pin_load * 1e15}] [expr {$wire_load * 1e15}] $net_wire \
                         $input_slew $net_slew $net_vias]
        foreach layer [lsort [dict keys $net_layers]] {
            append net_row [format " %s_um %.1f" $layer [dict get $net_layers $layer]]
        }
        lappend nets $net_row
    }
    set row [format "LEVEL %s %d nets %d loads %d sinks %d slew_max %.4f slew_mean %.4f\
                     arrival_max %.4f arrival_mean %.4f wire_um %.1f" \
                 $clock $number [llength $names] $loads $sinks \
                 $slew_max $slew_mean $arrival_max $arrival_mean $wire]
    foreach layer [lsort [dict keys $layers]] {
        append row [format " %s_um %.1f" $layer [dict get $layers $layer]]
    }
    lappend rows $row {*}$nets
    incr total_nets  [llength $names]
    incr total_sinks $sinks
}

# =============================================================================
# Report
# =============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report "# clock tree levels of [file tail $::env(ODB_FILE)], corner $::env(CORNER),\
    constraints [file tail $::env(SDC_FILE)], $parasitics"
puts $report "# slew at the loads and late rising arrival with the constraints' derates, ns;\
    wire [expr {$routed ? {routed} : {of the estimate}}], um"
foreach row $rows {
    puts $report $row
}
puts $report [format "TOTAL clocks %d levels %d nets %d sinks %d wire %s" \
                  [llength $clocks] [llength $levels] $total_nets $total_sinks \
                  [expr {$routed ? "routed" : "estimated"}]]
close $report

set channel [open $::env(REPORT_FILE)]
puts -nonewline [read $channel]
close $channel
