# -----------------------------------------------------------------------------
# port_registers.tcl  Sample tap and alarm registers held at their pins
# -----------------------------------------------------------------------------

# Rows searched on either side of a pin's own row
set row_reach 3

set block [ord::get_db_block]
set core  [$block getCoreArea]

source [file join [file dirname [info script]] port_chains.tcl]
set registers [design_registers]

proc chain_width {chain} {
    set width 0
    foreach inst $chain {
        incr width [[$inst getMaster] getWidth]
    }
    return $width
}

# The cells stand side by side from x on, in the row's orientation, and are
# held there for the rest of the flow. The port buffers are also kept from
# repair: hold repair would otherwise swap one for a wider delay cell, which
# no longer fits beside its register, and legalization then took it over
# 100 um away. Repair puts its delay cells in front of the register instead.
# The register itself takes no dont_touch, which would bar the scan stitch
# and hold repair from its pins.
proc hold_in_row {chain row x registers} {
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    foreach inst $chain {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {![dict exists $registers $inst]} {
            set_dont_touch [$inst getName]
        }
        incr x [[$inst getMaster] getWidth]
    }
}

# =============================================================================
# Rows along the west and north edges
# =============================================================================

# The clk root and the divider stand in the rows next to the clk pin from
# clock tree synthesis on, and a register held there was pushed 50 um into its
# row. A layout that sets PORT_CLOCK_ROWS keeps that many rows on either side
# of the clk pin's row free of chains.
set clock_rows 0
if {[info exists ::env(PORT_CLOCK_ROWS)]} {
    set clock_rows $::env(PORT_CLOCK_ROWS)
}
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]

set west_rows  {}
set north_rows {}
set used [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set near_clk [expr {abs(([$box yMin] + [$box yMax]) / 2 - $clk_y) < ($clock_rows + 0.5) * $height}]
    if {[$box xMin] == [$core xMin] && !($clock_rows > 0 && $near_clk)} { lappend west_rows $row }
    if {[$box yMax] == [$core yMax]} { lappend north_rows $row }
    dict set used $row {}
}

# =============================================================================
# Sample tap inputs, west
# =============================================================================

# Each chain goes into the row near its pin that leaves the shortest wire,
# counting the rows it crosses and the cells already standing in the row.
set held 0
foreach bterm [register_port_bterms $block] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set chain [port_chain $bterm $registers]
    set width [chain_width $chain]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set candidates {}
    foreach row $west_rows {
        set box [$row getBBox]
        set rise [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        lappend candidates [list $row $rise]
    }
    set best ""
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {2 * $row_reach}]] {
        lassign $candidate row rise
        set x [free_span [dict get $used $row] [$core xMin] $width]
        set cost [expr {$rise + $x - [$core xMin]}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $row $x $cost]
        }
    }
    lassign $best row x
    hold_in_row $chain $row $x $registers
    dict lappend used $row [list $x [expr {$x + $width}]]
    incr held
}

# =============================================================================
# Alarm output, north
# =============================================================================

# The output buffer stands under the pin and the register west of it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach bterm [register_port_bterms $block] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set chain [lreverse [port_chain $bterm $registers]]
    set width [chain_width $chain]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set buffer_width [[[lindex $chain end] getMaster] getWidth]

    set row ""
    foreach candidate $north_rows {
        set box [$candidate getBBox]
        if {[$box xMin] <= $pin_x - $width && $pin_x + $buffer_width <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        utl::error FLW 33 "No row under the [$bterm getName] pin"
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$pin_x - $width + $buffer_width / 2}]
    set x [expr {$origin + $site_width * (($x - $origin) / $site_width)}]
    set x [free_span [dict get $used $row] $x $width]
    hold_in_row $chain $row $x $registers
    dict lappend used $row [list $x [expr {$x + $width}]]
    incr held
}

puts "Port registers: $held chains held at their pins"
