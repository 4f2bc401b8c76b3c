# -----------------------------------------------------------------------------
# apply.tcl  Change list, placement, clocks, scan and routing of the ECO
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
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set report_dir  $::env(REPORT_DIR)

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
read_sdc constraints/func.sdc
source $platform/setRC.tcl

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

# Clock arrivals of the layout before the change, slow corner, late
extract_parasitics -ext_model_file $rules -for_timing

proc clock_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin_name] }
    foreach line [split $text \n] {
        if {[regexp {^\(clk \^\) r (\S+):(\S+) } $line -> early late]} {
            return [list $early $late]
        }
    }
    error "no clk arrival at $pin_name"
}

global_route -start_incremental

# =============================================================================
# Change list
# =============================================================================

set new_insts {}
set new_flops {}
set removed   {}
set touched   {}

# Only the change's own nets may be created: a name of the layout that is
# not found stops the ECO.
proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match n13_* $name] && ![string match {u_regs.alarm_*} $name]} {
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

proc eco_flop {name master pins} {
    lappend ::new_flops [eco_cell $name $master $pins]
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
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [net_of $net_name]
}

source [file join [file dirname [info script]] change_list.tcl]
puts "ECO: [llength $new_insts] cells added, [llength $removed] removed by the change list"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Every cell of the release 1.2 layout keeps its place. New cells go into the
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
# Clock, reset and scan enable of the new flops
# =============================================================================

# Loads of a net, its driver aside
proc load_count {net} {
    set n 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr n
        }
    }
    return $n
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    return {}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The nearest net of a kind that has room for one more load; the library's
# fanout limit is 8.
proc nearest_net {nets point} {
    set best {}
    set best_distance {}
    foreach net $nets {
        if {[load_count $net] >= 8} continue
        set from [driver_center $net]
        if {$from eq ""} continue
        set d [distance $from $point]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# Reset: the buffered copies of the core reset that clear u_regs' flops
set reset_nets {}
set scan_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_regs.*$_DFF*_PP0*} $name] && [lsearch -exact $new_flops $inst] < 0} {
        set net [[$inst findITerm RESET_B] getNet]
        dict set reset_nets [$net getName] $net
    }
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
        set net [$sce getNet]
        dict set scan_nets [$net getName] $net
    }
}

# Clock: leaves of clk whose every sink is a register, and whose arrival lies
# inside the present window with 50 ps to spare at both ends for the new
# load. A leaf that has taken a new flop already counts 60 um further away,
# so that the new load spreads.
set window_early 2.063
set window_late  2.589
set leaves {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_leaf_*__00390_ $name]} continue
    set sinks 0
    set registers 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr sinks
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [$master getName]]} {
            set registers 0
        }
    }
    if {$registers && $sinks < 8} {
        lappend leaves $net
    }
}

set leaf_report {}
set leaf_taken {}
set chain_report {}
foreach flop $new_flops {
    set point [dict get $placed [$flop getName]]

    set reset [nearest_net [dict values $reset_nets] $point]
    [$flop findITerm RESET_B] connect $reset
    dict set touched [$reset getName] 1

    set scan_enable [nearest_net [dict values $scan_nets] $point]
    [$flop findITerm SCE] connect $scan_enable
    dict set touched [$scan_enable getName] 1

    # Nearest leaf with room and an arrival inside the window
    set choices {}
    foreach net $leaves {
        if {[load_count $net] >= 8} continue
        set from [driver_center $net]
        set taken [expr {[dict exists $leaf_taken [$net getName]] ? [dict get $leaf_taken [$net getName]] : 0}]
        lappend choices [list [expr {[distance $from $point] + $taken * 60 * $dbu}] $net]
    }
    set chosen {}
    foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice d net
        set sink {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set sink "[[$iterm getInst] getName]/CLK"
                break
            }
        }
        lassign [clock_arrival $sink slow] early late
        if {$late < $window_late - 0.05 && $early > $window_early + 0.05} {
            set chosen [list $net $early $late $d]
            break
        }
    }
    if {$chosen eq ""} {
        error "no clk leaf for [$flop getName]"
    }
    lassign $chosen leaf early late d
    dict incr leaf_taken [$leaf getName]
    lappend leaf_report [list [$flop getName] [$leaf getName] [load_count $leaf] $early $late [um $d]]
    [$flop findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
}

# =============================================================================
# Scan chains
# =============================================================================

# Each new flop joins a chain of clk flops between the two neighbours that
# cost the least wire, one flop a chain, so that the chains stay within one
# flop of each other.
set chain_lines {}
set chains {}
set handle [open $::env(CHAINS_IN) r]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        lappend chain_lines $line
        continue
    }
    lassign $line chain position kind name domain
    dict lappend chains $chain [list $kind [subst -nocommands -novariables $name] $domain]
}
close $handle

# Cheapest place in each chain that holds clk flops
set offers {}
foreach flop $new_flops {
    set point [dict get $placed [$flop getName]]
    dict for {chain entries} $chains {
        set best {}
        set best_cost {}
        for {set i 0} {$i + 1 < [llength $entries]} {incr i} {
            lassign [lindex $entries $i] kind_a name_a domain_a
            lassign [lindex $entries [expr {$i + 1}]] kind_b name_b domain_b
            if {$kind_a ne "flop" || $kind_b ne "flop" || $domain_a ne "clk" || $domain_b ne "clk"} continue
            set a [center [$block findInst $name_a]]
            set b [center [$block findInst $name_b]]
            set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best $i
            }
        }
        if {$best ne ""} {
            lappend offers [list $best_cost [$flop getName] $chain $best]
        }
    }
}

# The cheapest offers first, one new flop a chain
set assigned {}
set used_chains {}
foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer cost name chain position
    if {[dict exists $assigned $name] || $chain in $used_chains} continue
    dict set assigned $name [list $chain $position $cost]
    lappend used_chains $chain
}

foreach flop $new_flops {
    if {![dict exists $assigned [$flop getName]]} {
        error "no chain for [$flop getName]"
    }
    lassign [dict get $assigned [$flop getName]] chain best best_cost
    set entries [dict get $chains $chain]
    set next_name [lindex $entries [expr {$best + 1}] 1]
    set next_scan [[$block findInst $next_name] findITerm SCD]
    set scan_in [$next_scan getNet]
    dict set touched [$scan_in getName] 1
    $next_scan disconnect
    [$flop findITerm SCD] connect $scan_in
    set q [[$flop findITerm Q] getNet]
    $next_scan connect $q
    dict set touched [$q getName] 1
    set flop_name [string map {\\[ [ \\] ]} [$flop getName]]
    dict set chains $chain [linsert $entries [expr {$best + 1}] [list flop $flop_name clk]]
    lappend chain_report [list $flop_name $chain [expr {$best + 1}] [lindex $entries $best 1] $next_name [um $best_cost]]
}

set handle [open $::env(CHAINS_OUT) w]
foreach line $chain_lines {
    puts $handle $line
}
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach entry [dict get $chains $chain] {
        lassign $entry kind name domain
        puts $handle "$chain $position $kind [string map {[ \\[ ] \\]} $name] $domain"
        incr position
    }
}
close $handle

# =============================================================================
# Routing of the changed nets
# =============================================================================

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

# Fill goes back into the sites that the new cells left free.
filler_placement $fill_cells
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
puts $handle "# leaves: flop leaf loads_after early_ns late_ns distance_um"
foreach entry $leaf_report {
    puts $handle "leaf [join $entry { }]"
}
puts $handle "# chains: flop chain position after before added_wire_um"
foreach entry $chain_report {
    puts $handle "chain [join $entry { }]"
}
puts $handle "# nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $handle "net $name"
}
close $handle

write_db $::env(ODB_OUT)
