# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8

# A failed run leaves no chain file behind.
set chain_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) :
                      [file join $::env(RESULTS_DIR) scan_chains.txt]}]
file delete -force $chain_file

# =============================================================================
# Clock domains
# =============================================================================

# Each functional tree starts at its scan clock mux. Gated branches and
# buffers belong to the tree above them.
set ::scan_clock_roots {
    u_clkrst.u_clk_mux.u_cell   clk
    u_clkrst.u_div2_mux.u_cell  clk_div2
    u_clkrst.u_div4_mux.u_cell  clk_div4
    u_clkrst.u_aclk_mux.u_cell  aclk
}
set ::scan_domain_of_net [dict create]

proc scan_clock_domain {net} {
    set start [$net getName]
    if {[dict exists $::scan_domain_of_net $start]} {
        return [dict get $::scan_domain_of_net $start]
    }
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net $start has no driving cell"
        }
        set name   [$driver getName]
        set master [[$driver getMaster] getName]
        if {[dict exists $::scan_clock_roots $name]} {
            set domain [dict get $::scan_clock_roots $name]
            break
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: clock net $start reaches $name ($master), no known root"
        }
    }
    dict set ::scan_domain_of_net $start $domain
    return $domain
}

# =============================================================================
# Scan flops
# =============================================================================

set scan_masters [dict values $::scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        error "scan stitch: [$inst getName] has no Q net"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    dict set flops [$inst getName] [dict create \
        inst   $inst \
        x      [expr {([$box xMin] + [$box xMax]) / 2}] \
        y      [expr {([$box yMin] + [$box yMax]) / 2}] \
        q      $q_net \
        clock  $clock_net \
        domain [scan_clock_domain $clock_net]]
}
set flop_count [dict size $flops]

# =============================================================================
# Synchronizer pairs
# =============================================================================

# A synchronizer that stays in the chains keeps its second stage right behind
# its first, so the first stage feeds nothing but the second and never ends a
# chain. Each pair is ordered as one unit.
set partner [dict create]
dict for {name flop} $flops {
    if {![string match *sync.stage1* $name]} continue
    set loads {}
    foreach iterm [[dict get $flop q] getITerms] {
        set load [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "scan stitch: synchronizer stage $name feeds [llength $loads] scan flops"
    }
    dict set partner $name [lindex $loads 0]
}
set followers [dict values $partner]

# =============================================================================
# Order by placement
# =============================================================================

# Domains follow each other, largest first, so that a chain changes tree at
# most at the seams. Each domain runs a snake over bands of rows, upward and
# downward in turn, so that one domain ends near where the next begins.
# aclk goes first and hands over to clk, because a seam between aclk and a
# divided clock would be the only timed path between those trees.
set domain_size [dict create]
dict for {name flop} $flops {
    dict incr domain_size [dict get $flop domain]
}
set domains [lsort -stride 2 -index 1 -integer -decreasing $domain_size]
if {[dict exists $domain_size aclk]} {
    set domains [concat [list aclk [dict get $domain_size aclk]] [dict remove $domains aclk]]
}
set domain_rank [dict create]
set rank 0
foreach {domain size} $domains {
    dict set domain_rank $domain $rank
    incr rank
}

# Bands of eight rows (30 um) gave the shortest chains.
set band_rows   8
set core        [$block getCoreArea]
set row_step    [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {$band_rows * $row_step}]
set band_count  [expr {[$core dy] / $band_height + 1}]

set keyed {}
dict for {name flop} $flops {
    if {$name in $followers} continue
    set rank [dict get $domain_rank [dict get $flop domain]]
    set band [expr {([dict get $flop y] - [$core yMin]) / $band_height}]
    if {$rank % 2} { set band [expr {$band_count - 1 - $band}] }
    set x [dict get $flop x]
    if {$band % 2} { set x [expr {-$x}] }
    set unit [list $name]
    if {[dict exists $partner $name]} { lappend unit [dict get $partner $name] }
    lappend keyed [list $rank $band $x $unit]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# =============================================================================
# Chains of balanced length
# =============================================================================

# A pair that would overfill a chain by one waits for the next chain, and the
# next single flop takes its place.
set units {}
foreach item $keyed { lappend units [lindex $item 3] }
set taken [lrepeat [llength $units] 0]
set next 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set need [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set members {}
    while {$need > 0} {
        while {[lindex $taken $next]} { incr next }
        set index $next
        if {[llength [lindex $units $index]] > $need} {
            while {$index < [llength $units] &&
                   ([lindex $taken $index] || [llength [lindex $units $index]] > $need)} {
                incr index
            }
            if {$index == [llength $units]} {
                error "scan stitch: no single flop left to balance chain $chain"
            }
        }
        lappend members [lindex $units $index]
        lset taken $index 1
        incr need -[llength [lindex $units $index]]
    }
    lappend chains $members
}

# =============================================================================
# Direction of each chain
# =============================================================================

proc scan_port_point {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {point flop} {
    return [expr {abs([lindex $point 0] - [dict get $flop x]) + abs([lindex $point 1] - [dict get $flop y])}]
}

# Each chain starts at whichever end lies nearer its scan_in pin.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_point  [scan_port_point $block "scan_in\[$chain\]"]
    set out_point [scan_port_point $block "scan_out\[$chain\]"]
    set first [dict get $flops [lindex $members 0 0]]
    set last  [dict get $flops [lindex $members end 0]]
    set forward [expr {[scan_distance $in_point $first] + [scan_distance $out_point $last]}]
    set reverse [expr {[scan_distance $in_point $last] + [scan_distance $out_point $first]}]
    if {$reverse < $forward} {
        set members [lreverse $members]
    }
    lset chains $chain [concat {*}$members]
}

# =============================================================================
# Scan enable root
# =============================================================================

# The scan_en port is held by case analysis in the flow's constraints, and
# repair leaves the loads of such a port on its net. A root buffer gives the
# loads a net of their own, which repair then builds into a tree.
set scan_en_net  [[$block findBTerm scan_en] getNet]
set scan_en_tree [odb::dbNet_create $block scan_en_tree]
set scan_en_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_en_root]
set created      [list $scan_en_root]
foreach iterm [$scan_en_net getITerms] {
    $iterm disconnect
    $iterm connect $scan_en_tree
}
[$scan_en_root findITerm A] connect $scan_en_net
[$scan_en_root findITerm X] connect $scan_en_tree
set port_point [scan_port_point $block scan_en]
$scan_en_root setLocation [lindex $port_point 0] [$core yMin]
$scan_en_root setPlacementStatus PLACED

# =============================================================================
# Stitching
# =============================================================================

proc scan_place {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set gate_master   [$db findMaster sg13g2_and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set listing       [list "# chain position kind instance domain"]
set summary {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous        ""
    set lockups         0
    set wire            0
    set position        0
    set chain_domains   {}
    foreach name [lindex $chains $chain] {
        set flop [dict get $flops $name]
        set domain [dict get $flop domain]
        if {$domain ni $chain_domains} { lappend chain_domains $domain }

        # Lockup latch on a change of tree. The latch takes the launching
        # flop's clock, so it closes on the launching edge and opens half a
        # period later, and the receiving tree may lag by up to half a period.
        if {$previous ne "" && [dict get $previous domain] ne $domain} {
            set label "scan_chain${chain}_lockup${lockups}"
            set latch [odb::dbInst_create $block $lockup_master $label]
            set tie   [odb::dbInst_create $block $tie_master ${label}_tie]
            set latch_q  [odb::dbNet_create $block ${label}_q]
            set latch_rb [odb::dbNet_create $block ${label}_reset_b]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [dict get $previous clock]
            [$latch findITerm RESET_B] connect $latch_rb
            [$tie findITerm L_HI] connect $latch_rb
            [$latch findITerm Q] connect $latch_q
            set x [expr {([dict get $previous x] + [dict get $flop x]) / 2}]
            set y [expr {([dict get $previous y] + [dict get $flop y]) / 2}]
            scan_place $latch $x $y
            scan_place $tie $x $y
            lappend created $latch $tie
            lappend listing "$chain $position lockup $label [dict get $previous domain]"
            set previous_net $latch_q
            incr lockups
        }

        set scan_in_pin [[dict get $flop inst] findITerm SCD]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous_net
        lappend listing "$chain $position flop $name $domain"
        if {$previous ne ""} {
            incr wire [scan_distance [list [dict get $previous x] [dict get $previous y]] $flop]
        }
        set previous_net [dict get $flop q]
        set previous $flop
        incr position
    }

    # Output gate beside the last flop, in place of the tie cell. scan_mode
    # gates the output, so that it stays low in functional mode as before.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        } else {
            error "scan stitch: scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_chain${chain}_out_gate"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $out_net
    scan_place $gate [dict get $previous x] [dict get $previous y]
    lappend created $gate

    lappend summary [format "  chain %d  %5d flops  %d lockup latches  %7.0f um  %s" \
        $chain $position $lockups [expr {double($wire) / $dbu}] [join $chain_domains " "]]
    incr lockup_total $lockups
}

# Supplies of the new cells
global_connect

# =============================================================================
# Checks
# =============================================================================

# Every scan input is driven, every scan enable is on the tree and every new
# cell has its supplies.
set faults {}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        if {[[$inst findITerm SCE] getNet] ne $scan_en_tree} {
            lappend faults "[$inst getName]/SCE not on scan_en"
        }
    }
    if {$master ni $scan_masters} continue
    if {[[$inst findITerm SCE] getNet] ne $scan_en_tree} {
        lappend faults "[$inst getName]/SCE not on scan_en"
    }
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL"} {
        lappend faults "[$inst getName]/SCD unconnected"
        continue
    }
    if {$scan_net eq [[$inst findITerm Q] getNet]} {
        lappend faults "[$inst getName]/SCD on its own Q, in no chain"
        continue
    }
    set driven [expr {[llength [$scan_net getBTerms]] > 0}]
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven} {
        lappend faults "[$inst getName]/SCD on undriven net [$scan_net getName]"
    }
    incr stitched
}
if {$stitched != $flop_count} {
    lappend faults "$stitched scan flops stitched of $flop_count"
}

puts "Scan chains: $chain_count chains, $flop_count flops, $lockup_total lockup latches"
puts [join $summary "\n"]
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] "\n"]
    error "scan stitch: [llength $faults] faults in the chains"
}

set channel [open $chain_file w]
puts $channel [join $listing "\n"]
close $channel
puts "Scan chains written to $chain_file"
