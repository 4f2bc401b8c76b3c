# -----------------------------------------------------------------------------
# clock_balance.tcl  Divider branch, tree insertion window and timing repair
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global window_target tolerance late_derate chain_cells divider

# Insertion window of every functional tree at the slow corner, before
# derating, ns
set window_low    2.20
set window_high   2.55
set window_target 2.33
set tolerance     0.04
set late_derate   1.05
set root_buffer_cell sg13g2_buf_8

# Delay cells for the root chains with their delay at the slow corner on a
# single load, ns, longest first
set chain_cells {
    sg13g2_dlygate4sd3_1  0.64
    sg13g2_dlygate4sd2_1  0.27
    sg13g2_dlygate4sd1_1  0.19
    sg13g2_buf_2          0.10
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc root_net {mux} {
    [$mux findITerm X] getNet
}

# Clock pins of the edge-triggered registers and macros of one clock, without
# the given instances
proc clock_sinks {clock excluded} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[lsearch -exact $excluded $inst] >= 0} continue
        foreach pin_clock [get_property $pin clocks] {
            if {[get_property $pin_clock name] eq $clock} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Earliest and latest underated arrival at the sinks, slow corner
proc insertion {sinks} {
    set low 1e9
    set high 0.0
    foreach pin $sinks {
        set arrival [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    list $low $high
}

proc cell_location {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

# Tree loads of a root cell, without the divider flops
proc tree_loads {root} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [[root_net $root] getName]] -filter "direction == input"] {
        if {[lsearch -exact $::divider [[sta::sta_to_db_pin $pin] getInst]] < 0} {
            lappend loads $pin
        }
    }
    return $loads
}

# Delay cells go between a root cell and its tree, one at a time, until the
# middle of the tree's arrivals reaches the target. Each new cell is measured
# before the next is chosen.
proc fill_window {clock root sinks target} {
    set count 0
    while {1} {
        estimate_parasitics -placement
        lassign [insertion $sinks] low high
        set gap [expr {$target - ($low + $high) / 2.0}]
        if {$gap < $::tolerance} break
        set chosen ""
        foreach {cell delay} $::chain_cells {
            if {$delay <= $gap + $::tolerance} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} break

        insert_buffer -buffer_cell $chosen -load_pins [tree_loads $root] \
            -location [cell_location $root] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr count
    }
    lassign [insertion $sinks] low high
    puts [format "Clock window: %-9s %5d sinks  %.3f to %.3f ns  %d delay cells" \
        $clock [llength $sinks] $low $high $count]
    return [list $low $high]
}

# =============================================================================
# Roots
# =============================================================================

# The scan clock mux behind a clock port and its port buffer
proc mux_of_port {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst] }
        }
        if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
            return $load
        }
        set net [[$load findITerm X] getNet]
    }
}

# The cell whose output carries a generated clock
proc source_cell {clock} {
    [ord::get_db_block] findInst [file dirname [get_full_name [get_property [get_clocks $clock] sources]]]
}

set clk_mux  [mux_of_port clk]
set aclk_mux [mux_of_port aclk]
set div2_mux [source_cell clk_div2]
set div4_mux [source_cell clk_div4]

set ::divider {}
foreach mux [list $div2_mux $div4_mux] {
    foreach iterm [[[$mux findITerm A0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend ::divider [$iterm getInst] }
    }
}

# =============================================================================
# Divider on the early branch
# =============================================================================

# The tree builder clocks the divider flops from its leaves like any other
# register. They go back onto the clk root net, ahead of the tree, so that the
# divided clocks start as early as they can. A tree buffer left without loads
# is removed.
set clk_root [root_net $clk_mux]
foreach flop $::divider {
    set clock_pin [$flop findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net eq $clk_root} continue
    $clock_pin disconnect
    $clock_pin connect $clk_root
    while {[llength [$leaf_net getITerms]] == 1} {
        set buffer [[lindex [$leaf_net getITerms] 0] getInst]
        set upper [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
        set leaf_net $upper
    }
}

# =============================================================================
# Root buffers
# =============================================================================

# The first tree buffer usually stands far out toward the sinks. A strong
# buffer beside each root cell takes that wire, so that the mux edges, and the
# divider behind the clk mux, stay sharp.
foreach {clock root} [list clk $clk_mux clk_div2 $div2_mux clk_div4 $div4_mux aclk $aclk_mux] {
    insert_buffer -buffer_cell $root_buffer_cell -load_pins [tree_loads $root] \
        -location [cell_location $root] \
        -buffer_name ${clock}_root -net_name ${clock}_root
}

# =============================================================================
# Trees into the window
# =============================================================================

# The divided trees start one divider delay late and cannot be made earlier.
# Every tree is brought to the middle of the latest one, or to the window
# target if that is later.
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement

# =============================================================================
# Leaves of the clk tree sized for their load
# =============================================================================

# The clk tree reaches its sinks well before the divided trees, which start
# one divider later, and used to wait for them behind delay cells at its
# root. Its leaf buffers are made as small as their load allows instead: each
# takes the smallest of the sizes below, no larger than the tree builder's
# choice, whose output slew at the slow corner stays within the limit. The
# time that this adds comes off the delay cells. Leaves behind the clock
# gates of the holding banks run a few cycles an interval and keep theirs.
set leaf_slew_limit 0.130
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc tree_cell {inst} {
    regexp {^(clkbuf_|clkload|clk_root)} [$inst getName]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc clk_leaves {root_net} {
    set leaves {}
    set front [list $root_net]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![tree_cell $inst]} continue
                set out [[tree_output $inst] getNet]
                set inner 0
                foreach load [$out getITerms] {
                    if {[$load isInputSignal] && [tree_cell [$load getInst]]} { set inner 1 }
                }
                if {$inner} {
                    lappend next $out
                } else {
                    lappend leaves $inst
                }
            }
        }
        set front $next
    }
    return $leaves
}

set resized 0
set leaves [clk_leaves [root_net $clk_mux]]
foreach leaf $leaves {
    set given [[$leaf getMaster] getName]
    set given_index [lsearch -exact $leaf_sizes $given]
    if {$given_index <= 0} continue
    set pin [get_pins [$leaf getName]/X]
    foreach size [lrange $leaf_sizes 0 [expr {$given_index - 1}]] {
        replace_cell [get_cells [$leaf getName]] $size
        if {[get_property $pin slew_max] <= $leaf_slew_limit} break
        replace_cell [get_cells [$leaf getName]] $given
    }
    if {[[$leaf getMaster] getName] ne $given} { incr resized }
}
puts "Clock leaves: $resized of [llength $leaves] clk leaf buffers made smaller"

# A tree whose spread would carry its latest sink past the window at that
# target aims lower, by its half spread and a guard for the repair that
# follows, since the window binds clk's insertion limit; the crossing skew
# that this leaves is judged by the clock table.
set window_guard 0.03
set target $window_target
set spread [dict create]
foreach clock {clk clk_div2 clk_div4 aclk} {
    lassign [insertion [clock_sinks $clock $::divider]] low high
    puts [format "Clock window from the tree: %-9s %.3f to %.3f ns" $clock $low $high]
    set target [expr {max($target, ($low + $high) / 2.0)}]
    dict set spread $clock [expr {$high - $low}]
}
foreach {clock root} [list clk $clk_mux clk_div2 $div2_mux clk_div4 $div4_mux aclk $aclk_mux] {
    set own_target [expr {min($target, $window_high - [dict get $spread $clock] / 2.0 - $window_guard)}]
    lassign [fill_window $clock $root [clock_sinks $clock $::divider] $own_target] low high
    if {$low < $window_low || $high > $window_high} {
        utl::warn FLW 20 [format "%s reaches its sinks from %.3f to %.3f ns, outside the window" \
            $clock $low $high]
    }
}

# =============================================================================
# Timing repair on the built trees
# =============================================================================

# Setup repair runs only where an end misses: on a netlist that meets setup
# it still rebuilt the buffer trees of the placement for slack in hand, and
# left about 400 cells more.
source $::env(MODE_SDC)
source [file join [file dirname [info script]] sram_hold.tcl]
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0.0} {
    repair_timing_helper
} else {
    repair_timing_helper -hold
}
source [file join [file dirname [info script]] port_chains.tcl]
close_port_chains [ord::get_db_block]
detailed_placement
estimate_parasitics -placement

foreach clock {clk clk_div2 clk_div4 aclk} {
    lassign [insertion [clock_sinks $clock $::divider]] low high
    puts [format "Clock window after repair: %-9s %.3f to %.3f ns" $clock $low $high]
}
