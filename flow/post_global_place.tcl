# -----------------------------------------------------------------------------
# post_global_place.tcl  Port registers, scan stitching and port buffers
# -----------------------------------------------------------------------------

set port_buffer_cell sg13g2_buf_4

# The tap and alarm registers are held at their pins before the chains are
# stitched, so that the stitch sees them where they stay.
source [file join [file dirname [info script]] port_registers.tcl]

# Scan chains are stitched by placement once the flops have their places.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}

# =============================================================================
# Port buffers
# =============================================================================

# The flow buffers the ports before placement, but skips those under case
# analysis and those that the RTL ties off until the chains are stitched.
# Every other signal port that meets logic gets its buffer here, beside its
# pin. The clock ports are buffered with their roots before the tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set skipped {clk aclk}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $skipped} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 &&
        [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer_cell \
        -net [get_nets -of_objects [get_ports [$bterm getName]]] -location [list $x $y] \
        -buffer_name ${name}_port_buf -net_name ${name}_port
    incr buffered
}
puts "Port buffers: $buffered ports"

# =============================================================================
# Trees of the scan enable and the resets
# =============================================================================

source [file join [file dirname [info script]] fanout_trees.tcl]
