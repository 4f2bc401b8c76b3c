# -----------------------------------------------------------------------------
# clock_roots.tcl  Clock roots and divider placed beside their pins
# -----------------------------------------------------------------------------

# Distance of the root cells inside the core edge, um
set root_inset 4.0
set port_buffer_cell sg13g2_buf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc pin_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The cell that a clock port drives
proc port_load {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 10 "Port $port drives no cell"
}

# The cell whose output carries a generated clock
proc clock_source_cell {block clock} {
    $block findInst [file dirname [get_full_name [get_property [get_clocks $clock] sources]]]
}

# The cell that drives a pin's net
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    utl::error FLW 11 "No driver on [[$iterm getNet] getName]"
}

proc place_near {inst x y} {
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}

# =============================================================================
# Root cells by query
# =============================================================================

# The clock ports drive their scan clock muxes directly, the divided clocks
# are defined on theirs, and the divider flops drive those muxes.
set clk_mux   [port_load $block clk]
set aclk_mux  [port_load $block aclk]
set div2_mux  [clock_source_cell $block clk_div2]
set div4_mux  [clock_source_cell $block clk_div4]
set div2_flop [driver_of [$div2_mux findITerm A0]]
set div4_flop [driver_of [$div4_mux findITerm A0]]

foreach inst [list $clk_mux $aclk_mux $div2_mux $div4_mux $div2_flop $div4_flop] {
    puts "Clock root: [$inst getName] ([[$inst getMaster] getName])"
}

# The toggle logic of the divider: gates behind the flops' D pins whose
# outputs reach nothing but the divider. It moves with the flops, or its
# long wires would slow the divided clocks' edges.
set divider [list $div2_flop $div4_flop]
set frontier $divider
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set gate [$source getInst]
                if {[lsearch -exact $divider $gate] >= 0 || [[$gate getMaster] isSequential]} continue
                set private 1
                foreach load [[$source getNet] getITerms] {
                    if {[$load isInputSignal] && [lsearch -exact $divider [$load getInst]] < 0} {
                        set private 0
                    }
                }
                if {$private} {
                    lappend divider $gate
                    lappend next $gate
                }
            }
        }
    }
    set frontier $next
}
set divider_logic [lrange $divider 2 end]
puts "Clock root: [llength $divider_logic] cells of divider logic"

# =============================================================================
# clk root and divider at the west pin
# =============================================================================

# The clk mux, the divider flops and their muxes stand in a column just inside
# the core, level with the clk pin, so that the divided clocks branch off the
# clk root before its tree.
lassign [pin_center $block clk] clk_x clk_y
set x [expr {double([$core xMin]) / $dbu + $root_inset}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

set clk_buffer [insert_buffer -buffer_cell $port_buffer_cell -net clk \
    -location [list $x $clk_y] -buffer_name clk_port_buf -net_name clk_port]
place_near $clk_mux   [expr {$x + 8}]  $clk_y
place_near $div2_flop [expr {$x + 16}] [expr {$clk_y + $row_height}]
place_near $div4_flop [expr {$x + 16}] [expr {$clk_y - $row_height}]
place_near $div2_mux  [expr {$x + 40}] [expr {$clk_y + $row_height}]
place_near $div4_mux  [expr {$x + 40}] [expr {$clk_y - $row_height}]
set offset 0
foreach gate $divider_logic {
    place_near $gate [expr {$x + 24 + $offset}] [expr {$clk_y + 2 * $row_height}]
    set offset [expr {$offset + 4}]
}

# =============================================================================
# aclk root at the north pin
# =============================================================================

lassign [pin_center $block aclk] aclk_x aclk_y
set y [expr {double([$core yMax]) / $dbu - $root_inset - $row_height}]
set aclk_buffer [insert_buffer -buffer_cell $port_buffer_cell -net aclk \
    -location [list $aclk_x $y] -buffer_name aclk_port_buf -net_name aclk_port]
place_near $aclk_mux $aclk_x [expr {$y - 2 * $row_height}]

# The port buffers are part of the clock source, not of the trees. The root
# cells are legalized where they stand and then held there, since the tree
# builder would otherwise pull them toward the middle of their sinks.
set_dont_touch [list [$clk_buffer getName] [$aclk_buffer getName]]
detailed_placement
foreach inst [concat [list $clk_buffer $aclk_buffer $clk_mux $aclk_mux $div2_mux $div4_mux] $divider] {
    [$block findInst [$inst getName]] setPlacementStatus FIRM
}
