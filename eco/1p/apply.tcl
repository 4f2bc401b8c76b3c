# -----------------------------------------------------------------------------
# apply.tcl  Change list, placement and routing of the release 1.7 ECO
# -----------------------------------------------------------------------------

# Runs on the routed release 1.6 database. The change list adds and removes
# logic cells and connects pins; new cells go into free sites next to their
# pins, where fill and decap give way, and no other cell moves. Only the
# changed nets are routed again; decap and fill are put back into the sites
# left free.

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set report_dir  $::env(REPORT_DIR)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}
global_route -start_incremental

# =============================================================================
# Change list
# =============================================================================

set new_insts    {}
set removed      {}
set touched      {}
set connected    {}
set hold_targets {}

# Only the change's own nets may be created: a name of the layout that is
# not found stops the ECO.
proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match n17_* $name]} {
            error "no net $name in the layout"
        }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    dict set ::touched $name 1
    return $net
}

proc eco_cell {name master pins} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master for $name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect [net_of $net_name]
    }
    lappend ::new_insts $inst
    return $inst
}

proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched [$net getName] 1
        }
    }
    lappend ::removed [list $name [[$inst getMaster] getName] logic]
    odb::dbInst_destroy $inst
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
    if {$old ne "NULL"} {
        dict set ::touched $old_name 1
        $iterm disconnect
    }
    $iterm connect [net_of $net_name]
    lappend ::connected [list $inst_name $pin $old_name $net_name]
}

# A delay cell between a register's input pin and the net that drove it
proc eco_hold {name master inst_name pin} {
    set flop [$::block findInst $inst_name]
    if {$flop eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$flop findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    set inst [eco_cell $name $master [list A [$old getName] X n17_${name}]]
    eco_connect $inst_name $pin n17_${name}
    dict set ::hold_targets $name $flop
}

source [file join [file dirname [info script]] change_list.tcl]
puts "ECO: [llength $new_insts] cells added, [llength $removed] removed, [llength $connected] pins connected anew by the change list"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Every cell of the release 1.6 layout keeps its place. New cells go into the
# nearest run of sites that holds only fill or decap, and the fill and decap
# under them give way.
# Rows are cut around the macros, so a row index holds one or more segments.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set segments [lsort -integer -index 0 $segments]
set row_height [expr {[lindex $segments 0 5] - [lindex $segments 0 0]}]
set row_base [lindex $segments 0 0]
set row_count 0
set row_segments {}
foreach segment $segments {
    set r [expr {([lindex $segment 0] - $row_base) / $row_height}]
    dict lappend row_segments $r [lrange $segment 0 4]
    set row_count [expr {max($row_count, $r + 1)}]
}

# Fixed blocks and soft cells of each row
set spacers {}
set row_blocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last  [expr {([$box yMax] - $row_base - 1) / $row_height}]
    set soft [expr {$master in $fill_cells || $master in $decap_cells}]
    for {set r $first} {$r <= $last} {incr r} {
        if {$r < 0 || $r >= $row_count} continue
        if {$soft} {
            dict lappend spacers $r [list [$box xMin] [$box xMax] $inst]
        } elseif {[$inst getPlacementStatus] ne "NONE"} {
            dict lappend row_blocks $r [list [$box xMin] [$box xMax]]
        }
    }
}

# Signal wires on Metal1 and Metal2 would shut in the pins of a cell placed
# under them, and the router would move them to make way, so their spans
# count as blocks too (eco/obstructions.py).
set handle [open $::env(OBSTRUCTIONS) r]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line r x0 x1
    dict lappend row_blocks $r [list $x0 $x1]
}
close $handle

proc free_spans {r x0 x1} {
    set blocks [expr {[dict exists $::row_blocks $r] ? [lsort -integer -index 0 [dict get $::row_blocks $r]] : {}}]
    set spans {}
    set x $x0
    foreach block $blocks {
        lassign $block b0 b1
        if {$b1 <= $x0 || $b0 >= $x1} continue
        if {$b0 > $x} {
            lappend spans [list $x $b0]
        }
        if {$b1 > $x} {
            set x $b1
        }
    }
    if {$x < $x1} {
        lappend spans [list $x $x1]
    }
    return $spans
}

proc decap_cost {r a b} {
    set cost 0
    if {[dict exists $::spacers $r]} {
        foreach spacer [dict get $::spacers $r] {
            lassign $spacer s0 s1 inst
            if {$s1 > $a && $s0 < $b && [[$inst getMaster] getName] in $::decap_cells} {
                incr cost [expr {$s1 - $s0}]
            }
        }
    }
    return $cost
}

proc place_near {inst tx ty} {
    set width [[$inst getMaster] getWidth]
    set target_row [expr {int(($ty - $::row_base) / $::row_height)}]
    set best {}
    set best_cost {}
    for {set d 0} {$d <= 40} {incr d} {
        foreach r [lsort -unique [list [expr {$target_row - $d}] [expr {$target_row + $d}]]] {
            if {![dict exists $::row_segments $r]} continue
            foreach segment [dict get $::row_segments $r] {
            lassign $segment y x0 x1 orient site
            foreach span [free_spans $r $x0 $x1] {
                lassign $span a b
                set a [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
                if {$b - $a < $width} continue
                set x [expr {$tx - $width / 2}]
                set x [expr {$x0 + int(round(double($x - $x0) / $site)) * $site}]
                if {$x < $a} { set x $a }
                if {$x + $width > $b} { set x [expr {$x0 + (($b - $width - $x0) / $site) * $site}] }
                set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $::row_height / 2 - $ty) \
                                + [decap_cost $r $x [expr {$x + $width}]]}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $r $x $y $orient]
                }
            }
            }
        }
        if {$best ne "" && $best_cost < $d * $::row_height} break
    }
    if {$best eq ""} {
        error "no free sites near [$inst getName]"
    }
    lassign $best r x y orient
    set x1 [expr {$x + $width}]

    # The fill and decap under the new cell give way.
    set kept {}
    foreach spacer [expr {[dict exists $::spacers $r] ? [dict get $::spacers $r] : {}}] {
        lassign $spacer s0 s1 spacer_inst
        if {$s1 > $x && $s0 < $x1} {
            lappend ::removed [list [$spacer_inst getName] [[$spacer_inst getMaster] getName] spacer]
            odb::dbInst_destroy $spacer_inst
        } else {
            lappend kept $spacer
        }
    }
    dict set ::spacers $r $kept
    dict lappend ::row_blocks $r [list $x $x1]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# Each new cell is placed at the mean of the cells that it connects to, the
# new ones taken at their estimate of the round before.
set estimate {}
foreach inst $new_insts {
    dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $estimate $other_name]} {
                    set point [dict get $estimate $other_name]
                    if {$point eq ""} continue
                } else {
                    set point [center $other_inst]
                }
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
                incr n
            }
        }
        if {$n > 0} {
            dict set estimate [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
}

# A hold cell goes next to its register's input pin.
dict for {name flop} $hold_targets {
    dict set estimate $name [center $flop]
}

set placed {}
foreach inst $new_insts {
    lassign [dict get $estimate [$inst getName]] tx ty
    set point [place_near $inst [expr {int($tx)}] [expr {int($ty)}]]
    dict set placed [$inst getName] $point
    puts [format "ECO: placed %-36s %-16s at (%.2f, %.2f) um, estimate (%.2f, %.2f), %.1f um away" \
              [$inst getName] [[$inst getMaster] getName] [um [lindex $point 0]] [um [lindex $point 1]] [um $tx] [um $ty] \
              [um [expr {abs([lindex $point 0] - $tx) + abs([lindex $point 1] - $ty)}]]]
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

# Decap, and fill where a gap is too narrow for it, go back into the free
# sites before routing, where the kit's rules stay clean.
filler_placement [list {*}$decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt
global_connect
check_placement

# =============================================================================
# Records
# =============================================================================

set handle [open $report_dir/change.txt w]
puts $handle "# added: instance master x_um y_um"
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    puts $handle [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $handle "# removed: instance master kind"
foreach entry $removed {
    puts $handle "removed [join $entry { }]"
}
puts $handle "# connected: instance pin old_net new_net"
foreach entry $connected {
    puts $handle "connected [join $entry { }]"
}
puts $handle "# put back: instance master x_um y_um (fill and decap in the sites left free)"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {($master in $fill_cells || $master in $decap_cells) && ![dict exists $start_names [$inst getName]]} {
        set box [$inst getBBox]
        puts $handle [format "putback %s %s %.2f %.2f" [$inst getName] $master [um [$box xMin]] [um [$box yMin]]]
    }
}
puts $handle "# nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $handle "net $name"
}
close $handle

write_db $::env(ODB_OUT)
