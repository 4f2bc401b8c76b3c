# -----------------------------------------------------------------------------
# port_chains.tcl  Cells between the tap and alarm pins and their registers
# -----------------------------------------------------------------------------

set ::register_port_patterns {tap_* alarm}

proc register_port_bterms {block} {
    set bterms {}
    foreach bterm [$block getBTerms] {
        foreach pattern $::register_port_patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend bterms $bterm
                break
            }
        }
    }
    return $bterms
}

proc design_registers {} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [sta::sta_to_db_inst $cell] 1
    }
    return $registers
}

proc is_buffer {inst} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) ||
            ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return ""
}

# Cells from a port to its register, pin side first, through buffers only.
# Antenna diodes load a net but pass nothing on, so they are passed over.
proc port_chain {bterm registers} {
    set port  [$bterm getName]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set net   [$bterm getNet]
    set chain {}
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$input && [$iterm isInputSignal] && [signal_iterm $inst output] ne ""} {
                lappend next $inst
            }
            if {!$input && [$iterm isOutputSignal]} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            utl::error FLW 31 "$port: [llength $next] cells on [$net getName], expected one"
        }
        set inst [lindex $next 0]
        lappend chain $inst
        if {[dict exists $registers $inst]} {
            return $chain
        }
        if {![is_buffer $inst]} {
            utl::error FLW 32 "$port reaches [$inst getName] before any register"
        }
        set net [[signal_iterm $inst [expr {$input ? "output" : "input"}]] getNet]
    }
}

# =============================================================================
# Chains closed up after repair
# =============================================================================

# Repair puts its hold delay cells in front of a port register wherever a
# site is free, which at the west edge was up to 40 um away. Each chain is
# stood again side by side in its register's row, delay cells between the
# port buffer and the register, around the other fixed cells of the row, and
# held. A west chain starts at its port buffer. The alarm chain ends at its
# port buffer, so that the buffer stays under its pin. The cells that stand
# there now are legalized by the detailed placement that follows.
proc close_port_chains {block} {
    set registers [design_registers]
    set chains {}
    set in_chain [dict create]
    foreach bterm [register_port_bterms $block] {
        set chain [port_chain $bterm $registers]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set chain [lreverse $chain]
        }
        lappend chains [list [$bterm getIoType] $chain]
        foreach inst $chain {
            dict set in_chain $inst 1
        }
    }

    # Fixed cells of other kinds, by the lower edge of their row
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $in_chain $inst] || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        set box [$inst getBBox]
        dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set moved 0
    foreach entry [lsort -command compare_chain_start $chains] {
        lassign $entry direction chain
        set register [expr {$direction eq "INPUT" ? [lindex $chain end] : [lindex $chain 0]}]
        set y [[$register getBBox] yMin]
        set orient [$register getOrient]
        set width 0
        foreach inst $chain {
            incr width [[$inst getMaster] getWidth]
        }
        if {$direction eq "INPUT"} {
            set x [[[lindex $chain 0] getBBox] xMin]
        } else {
            set x [expr {[[[lindex $chain end] getBBox] xMax] - $width}]
        }
        if {![dict exists $used $y]} {
            dict set used $y {}
        }
        foreach inst $chain {
            set cell_width [[$inst getMaster] getWidth]
            set x [free_span [dict get $used $y] $x $cell_width]
            if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "FIRM"} {
                incr moved
            }
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend used $y [list $x [expr {$x + $cell_width}]]
            incr x $cell_width
        }
    }
    puts "Port chains: $moved cells stood in line beside [llength $chains] port registers"
}

proc compare_chain_start {a b} {
    set first  [[lindex [lindex $a 1] 0] getBBox]
    set second [[lindex [lindex $b 1] 0] getBBox]
    if {[$first yMin] != [$second yMin]} {
        return [expr {[$first yMin] < [$second yMin] ? -1 : 1}]
    }
    expr {[$first xMin] < [$second xMin] ? -1 : [$first xMin] > [$second xMin]}
}

# First x at or after x where a cell of the given width overlaps no span
proc free_span {spans x width} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
    }
    return $x
}
