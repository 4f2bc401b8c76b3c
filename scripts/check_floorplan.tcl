# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan targets
# -----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Targets. The strip kept clear in front of each pin edge is as deep as the
# channels between the middle-row macros. A derivative names its own starting
# utilization and aspect ratio (FLOORPLAN_UTILIZATION, FLOORPLAN_ASPECT).
set target_utilization [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : 52.0}]
set halo               20.0
set strip_depth        60.0
set signal_layers      {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer   TopMetal1
set orientations       {R0 MX}
set port_sides {
    west  {clk rst_n tap_*}
    north {aclk aresetn s_axi_* alarm}
    south {scan_*}
}

# Utilization counts the scan-replaced cells, the port buffers and the macros
# over the core, before the clock tree and repair. Rounding the core to whole
# rows (3.78 um) and sites (0.48 um) is worth at most 0.1 point. The tie
# cells and port buffers that the flow adds, and the synthesis buffers that it
# removes, move it by up to 0.4 point, so 0.5 point either way is allowed.
# A routed layout has its utilization reported but not judged.
set utilization_tolerance 0.5
set aspect_ratio          [expr {[info exists ::env(FLOORPLAN_ASPECT)] ? $::env(FLOORPLAN_ASPECT) : 1.5}]
set aspect_tolerance      0.01

set stage placed
if {[info exists ::env(LAYOUT_STAGE)]} {
    set stage $::env(LAYOUT_STAGE)
}
if {$stage ni {placed routed}} {
    puts "FAIL stage: LAYOUT_STAGE is '$stage', not placed or routed"
    exit 1
}

set failures 0
proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

# =============================================================================
# Design
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc grow {box margin} {
    lassign $box llx lly urx ury
    list [expr {$llx - $margin}] [expr {$lly - $margin}] [expr {$urx + $margin}] [expr {$ury + $margin}]
}

# A master's shape in the die, for the orientations without rotation
proc place_shape {inst shape} {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    lassign $shape x1 y1 x2 y2
    switch [$inst getOrient] {
        R0   { list [expr {$llx + $x1}] [expr {$lly + $y1}] [expr {$llx + $x2}] [expr {$lly + $y2}] }
        MX   { list [expr {$llx + $x1}] [expr {$ury - $y2}] [expr {$llx + $x2}] [expr {$ury - $y1}] }
        MY   { list [expr {$urx - $x2}] [expr {$lly + $y1}] [expr {$urx - $x1}] [expr {$lly + $y2}] }
        R180 { list [expr {$urx - $x2}] [expr {$ury - $y2}] [expr {$urx - $x1}] [expr {$ury - $y1}] }
        default { list 0 0 0 0 }
    }
}

proc overlap {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    expr {$allx <= $burx && $bllx <= $aurx && $ally <= $bury && $blly <= $aury}
}

lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury
set core [box_um [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# =============================================================================
# Outline and utilization
# =============================================================================

set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
verdict [expr {abs($core_width / $core_height - $aspect_ratio) <= $aspect_tolerance}] outline \
    [format "core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um (%.0f um2)" \
         $core_width $core_height [expr {$core_width / $core_height}] \
         [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] \
         [expr {($die_urx - $die_llx) * ($die_ury - $die_lly)}]]

# Fill and decap cells take no part in the utilization.
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
set text [format "%.2f%% of the core, target %.1f +- %.1f" $utilization $target_utilization $utilization_tolerance]
if {$stage eq "placed"} {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization $text
} else {
    puts "NOTE utilization: [format %.2f%% $utilization] of the core, judged only at the start"
}

# Rows left by the macros and their halos, with the standard cells in them
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] llx lly urx ury
    set row_area [expr {$row_area + ($urx - $llx) * ($ury - $lly)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "NOTE row_density: %.0f um2 of cells in %.0f um2 of rows, %.2f%%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Only the divider flops and the first stages of the reset synchronizers stay
# plain flops.
set scan_flops 0
set stray_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
    if {[string match sg13g2_df* $master] &&
        ![string match {u_clkrst.div[24]_q*} $name] &&
        ![string match {u_clkrst.u_*_sync.stage1*} $name]} {
        lappend stray_flops $name
    }
}
verdict [expr {$scan_flops > 0 && ![llength $stray_flops]}] scan_flops \
    "$scan_flops scan flops, other plain flops: [lrange $stray_flops 0 9]"

# =============================================================================
# Macros: count, orientation, bounds, spacing and halos
# =============================================================================

verdict [expr {[llength $macros] == 8}] macro_count "[llength $macros] SRAMs"

foreach macro $macros {
    set name   [$macro getName]
    set box    [box_um [$macro getBBox]]
    set orient [$macro getOrient]
    lassign $box llx lly urx ury

    verdict [expr {$orient in $orientations}] orientation/$name "$orient"
    verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] fixed/$name \
        "[$macro getPlacementStatus]"
    verdict [expr {$llx >= $core_llx - 1e-3 && $lly >= $core_lly - 1e-3 &&
                   $urx <= $core_urx + 1e-3 && $ury <= $core_ury + 1e-3}] inside_core/$name \
        [format "%.2f %.2f %.2f %.2f" {*}$box]
    set on_grid [expr {[$macro getBBox] ne "" &&
                       [[$macro getBBox] xMin] % 5 == 0 && [[$macro getBBox] yMin] % 5 == 0}]
    verdict $on_grid grid/$name "origin on the 5 nm manufacturing grid"

    set intruders {}
    foreach other $macros {
        if {$other eq $macro} continue
        if {[overlap [grow $box [expr {2 * $halo - 1e-3}]] [box_um [$other getBBox]]]} {
            lappend intruders [$other getName]
        }
    }
    verdict [expr {![llength $intruders]}] macro_spacing/$name \
        "no other SRAM within [expr {2 * $halo}] um: $intruders"

    # Rows keep out of the halo, so no legal cell can enter it. Before
    # legalization only the cell centres are held to it.
    set halo_box [grow $box [expr {$halo - 1e-3}]]
    set rows_in_halo 0
    foreach row [$block getRows] {
        if {[overlap $halo_box [box_um [$row getBBox]]]} { incr rows_in_halo }
    }
    set cells_in_halo 0
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] cllx clly curx cury
        set x [expr {($cllx + $curx) / 2}]
        set y [expr {($clly + $cury) / 2}]
        if {[overlap $halo_box [list $x $y $x $y]]} { incr cells_in_halo }
    }
    verdict [expr {$rows_in_halo == 0 && $cells_in_halo == 0}] halo/$name \
        "$rows_in_halo rows and $cells_in_halo cell centres within $halo um"

    # The pin edge is south in R0 and north in MX.
    if {$orient eq "R0"} {
        set strip [list $llx [expr {$lly - $strip_depth}] $urx $lly]
    } else {
        set strip [list $llx $ury $urx [expr {$ury + $strip_depth}]]
    }
    set blocking {}
    foreach other $macros {
        if {$other ne $macro && [overlap $strip [box_um [$other getBBox]]]} {
            lappend blocking [$other getName]
        }
    }
    verdict [expr {![llength $blocking]}] pin_strip/$name \
        "$strip_depth um in front of the pin edge free of SRAMs: $blocking"
}

# =============================================================================
# Ports: sides and layers
# =============================================================================

foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue

    set side ""
    dict for {edge patterns} $port_sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set side $edge }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || ![llength $pins]} {
        verdict 0 port/$port "no side or no pin"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            lassign [box_um $shape] llx lly urx ury
            set layer [[$shape getTechLayer] getName]
            switch $side {
                west  { set ok [expr {abs($llx - $die_llx) < 1e-3}] }
                north { set ok [expr {abs($ury - $die_ury) < 1e-3}] }
                south { set ok [expr {abs($lly - $die_lly) < 1e-3}] }
            }
            if {!$ok || $layer ni $signal_layers} {
                verdict 0 port/$port "on $layer at [format {%.2f %.2f} $llx $lly], expected $side"
            }
        }
    }
}
verdict 1 ports "every signal port checked against its side and layers"

# =============================================================================
# Pin windows
# =============================================================================

# A macro within the pin strip's depth of an edge closes that edge along its
# length and halos. Each side's pins must stand in stretches left open that
# are wide enough for the pins, their port buffers and registers.
set pin_window_min 200.0

proc edge_windows {side} {
    upvar #0 macros macros halo halo strip_depth depth
    upvar #0 core_llx core_llx core_lly core_lly core_urx core_urx core_ury core_ury
    if {$side eq "west"} {
        set low $core_lly
        set high $core_ury
    } else {
        set low $core_llx
        set high $core_urx
    }
    set closed {}
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] llx lly urx ury
        switch $side {
            west  { set near [expr {$llx - $core_llx < $depth}]; set span [list $lly $ury] }
            north { set near [expr {$core_ury - $ury < $depth}]; set span [list $llx $urx] }
            south { set near [expr {$lly - $core_lly < $depth}]; set span [list $llx $urx] }
        }
        if {$near} {
            lappend closed [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]]
        }
    }
    set windows {}
    set from $low
    foreach span [lsort -real -index 0 $closed] {
        lassign $span start end
        if {$start > $from} { lappend windows [list $from $start] }
        set from [expr {max($from, $end)}]
    }
    if {$from < $high} { lappend windows [list $from $high] }
    return $windows
}

dict for {side patterns} $port_sides {
    set windows [edge_windows $side]
    set used {}
    set outside {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set match 1 }
        }
        if {!$match || ![llength [$bterm getBPins]]} continue
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] llx lly urx ury
        set at [expr {$side eq "west" ? ($lly + $ury) / 2 : ($llx + $urx) / 2}]
        set found ""
        foreach window $windows {
            if {$at >= [lindex $window 0] && $at <= [lindex $window 1]} { set found $window }
        }
        if {$found eq ""} {
            lappend outside $port
        } elseif {[lsearch -exact $used $found] < 0} {
            lappend used $found
        }
    }
    set least 1e9
    set text {}
    foreach window $used {
        lassign $window from to
        set least [expr {min($least, $to - $from)}]
        lappend text [format "%.1f to %.1f (%.1f um)" $from $to [expr {$to - $from}]]
    }
    verdict [expr {[llength $used] > 0 && ![llength $outside] && $least >= $pin_window_min}] pin_window/$side \
        "pins in [join $text {, }], at least [format %.0f $pin_window_min] um; outside: [lrange $outside 0 5]"
}

# =============================================================================
# Sample tap and alarm registers at their pins
# =============================================================================

# Wire from each pin through its port buffer and any hold delay cells to its
# register, um. Each hop counts its routed length where the net runs from one
# pin to one other, and the Manhattan distance between the pins otherwise.
set port_wire_limit 60.0
set register_ports {tap_* alarm}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [um $x] [um $y]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Antenna diodes load a net but pass nothing on.
proc passes_on {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

# Length of a net's routed segments. A path or short starts afresh, and a
# junction continues from its own point.
proc routed_length {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set last [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) +
                                   abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    odb::delete_dbWireDecoder $decoder
    um $length
}

proc hop_length {net from to} {
    set ends [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[passes_on [$iterm getInst]]} { incr ends }
    }
    set wire [$net getWire]
    if {$ends == 2 && $wire ne "NULL"} {
        return [list [routed_length $wire] routed]
    }
    list [manhattan $from $to] manhattan
}

# Walks from the port to the first cell that is not a buffer, and gives that
# cell, the wire, the buffers passed and how the hops were measured.
proc port_path {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set here [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    set length 0.0
    set buffers 0
    set kinds {}
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {$input && [$iterm isInputSignal] && [passes_on [$iterm getInst]]} { lappend next $iterm }
            if {!$input && [$iterm isOutputSignal]} { lappend next $iterm }
        }
        if {[llength $next] != 1} {
            return [list "" $length $buffers "[llength $next] cells on net [$net getName]"]
        }
        set iterm [lindex $next 0]
        lassign [hop_length $net $here [iterm_xy $iterm]] hop kind
        set length [expr {$length + $hop}]
        dict incr kinds $kind
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
            return [list $inst $length $buffers $kinds]
        }
        incr buffers
        foreach other [$inst getITerms] {
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                set here [iterm_xy $other]
                set net [$other getNet]
            }
        }
    }
}

set port_count 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set listed 0
    foreach pattern $register_ports {
        if {[string match $pattern $port]} { set listed 1 }
    }
    if {!$listed} continue
    incr port_count
    lassign [port_path $bterm] register length buffers kinds
    if {$register eq "" || ![dict exists $registers $register]} {
        set reached [expr {$register eq "" ? $kinds : "[$register getName], not a register"}]
        verdict 0 port_wire/$port "no register found: $reached"
        continue
    }
    verdict [expr {$length <= $port_wire_limit}] port_wire/$port \
        [format "%.1f um to [$register getName] through %d buffers (%s), at most %.0f" \
             $length $buffers [join [dict keys $kinds] ", "] $port_wire_limit]
}
verdict [expr {$port_count == 28}] port_wire_count "$port_count tap and alarm ports measured, expected 28"

# =============================================================================
# Routing layers of the flow
# =============================================================================

set channel [open $::env(FLOW_CONFIG)]
set config [read $channel]
close $channel
regexp -line {MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
verdict [expr {$min_layer eq [lindex $signal_layers 0] && $max_layer eq [lindex $signal_layers end]}] \
    routing_layers "signals on $min_layer to $max_layer"

# =============================================================================
# Supply: grid layers, block pins and a via on every SRAM supply bar
# =============================================================================

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets $net }
}
verdict [expr {[llength $supply_nets] == 2}] supply_nets \
    "[lmap net $supply_nets {$net getName}]"

set via_boxes {}
foreach net $supply_nets {
    set layers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend via_boxes [list [$net getName] [box_um $sbox]]
                }
            } else {
                dict set layers [[$sbox getTechLayer] getName] 1
            }
        }
    }
    verdict [expr {![dict exists $layers TopMetal2]}] no_topmetal2/[$net getName] \
        "grid layers [dict keys $layers]"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    verdict [expr {[dict keys $pin_layers] eq [list $supply_pin_layer]}] supply_pins/[$net getName] \
        "block pins on [dict keys $pin_layers]"
}

foreach macro $macros {
    set bare {}
    set bars 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend bare "[[$iterm getMTerm] getName] unconnected"
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
                set bar [place_shape $macro [list [um [$geometry xMin]] [um [$geometry yMin]] \
                                                 [um [$geometry xMax]] [um [$geometry yMax]]]]
                incr bars
                set found 0
                foreach entry $via_boxes {
                    lassign $entry via_net via_box
                    if {$via_net eq [$net getName] && [overlap $bar $via_box]} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    lappend bare "[[$iterm getMTerm] getName] bar at [format {%.1f} [lindex $bar 0]]"
                }
            }
        }
    }
    verdict [expr {$bars > 0 && ![llength $bare]}] sram_supply/[$macro getName] \
        "$bars Metal4 supply bars, without a via: [lrange $bare 0 5]"
}

foreach net $supply_nets {
    set ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
    verdict $ok power_grid/[$net getName] "check_power_grid [expr {$ok ? {clean} : $message}]"
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict [expr {$unconnected == 0}] supply_connections "$unconnected supply pins without a net"

# =============================================================================
# No timing path between aclk and the divided clocks
# =============================================================================

# FUNC_SDC names another functional mode file, such as a speed grade's.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set joined 0
foreach {from to} {aclk clk_div2 aclk clk_div4 clk_div2 aclk clk_div4 aclk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -path_delay min_max -group_path_count 10]
    if {[llength $paths]} {
        incr joined [llength $paths]
        report_checks -from [get_clocks $from] -to [get_clocks $to] -format end
    }
}
verdict [expr {$joined == 0}] aclk_crossings "$joined paths join aclk to clk_div2 or clk_div4"

# =============================================================================
# Result
# =============================================================================

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks pass"
