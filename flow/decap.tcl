# -----------------------------------------------------------------------------
# decap.tcl  Decoupling cells in the free rows before detailed routing
# -----------------------------------------------------------------------------

# Capacitance of each cell between its rails, pF, from an AC run of the kit's
# netlist of the cell at 1.2 V and 25 C
set decap_cells {
    sg13g2_decap_8 0.0355
    sg13g2_decap_4 0.0179
}

# Total decoupling, pF. A derivative names its own total (DECAP_TARGET_PF).
set target_cap [expr {[info exists ::env(DECAP_TARGET_PF)] ? double($::env(DECAP_TARGET_PF)) : 1000.0}]

# The cells go in before the router, which then keeps its Metal1 clear of
# theirs. The drop of VDD, fed from the TopMetal1 straps, decides where.
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $target_cap -cells $decap_cells -net VDD

# =============================================================================
# Room at the port registers
# =============================================================================

# The decap cells keep 20 um clear of the tap and alarm registers. Otherwise
# they take the last free sites at the west edge, and the ECO's hold delay
# cells in front of those registers were legalized up to 40 um away.
set clearance 20.0

source [file join [file dirname [info script]] port_chains.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set margin [expr {round($clearance * $dbu)}]
set registers [design_registers]
set keep_out {}
foreach bterm [register_port_bterms $block] {
    set register [lindex [port_chain $bterm $registers] end]
    set box [$register getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set cleared 0
foreach inst [$block getInsts] {
    if {![dict exists $decap_cells [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $keep_out {
        lassign $area llx lly urx ury
        if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "Decap: $cleared cells cleared from around [llength $keep_out] port registers"
global_connect

# =============================================================================
# Count and capacitance
# =============================================================================

set count [dict create]
foreach {cell cap} $decap_cells {
    dict set count $cell 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $count $master]} {
        dict incr count $master
    }
}
set total 0.0
foreach {cell cap} $decap_cells {
    set total [expr {$total + [dict get $count $cell] * $cap}]
    puts [format "Decap: %6d %s" [dict get $count $cell] $cell]
}
puts [format "Decap: %.1f pF in all, target %.1f pF" $total $target_cap]
