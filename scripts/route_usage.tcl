# -----------------------------------------------------------------------------
# route_usage.tcl  Global routing guides per grid cell, for a map
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Grid cell of the router, from the smallest guide
set cell 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set side [expr {min([$box dx], [$box dy])}]
        if {$cell == 0 || $side < $cell} { set cell $side }
    }
    if {$cell > 0} break
}
if {$cell <= 0} {
    error "no global routing guides in $::env(ODB_FILE)"
}

# =============================================================================
# Guides per layer and grid cell
# =============================================================================

set usage [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer eq "Metal1"} continue
        set box [$guide getBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $cell} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $cell} {
                dict incr usage "$layer [expr {$x / $cell}] [expr {$y / $cell}]"
            }
        }
    }
}

set report [open $::env(REPORT_FILE) w]
puts $report "# guides by grid cell from $::env(ODB_FILE), cell [expr {double($cell) / $dbu}] um,\
    die [expr {double([$die xMax]) / $dbu}] x [expr {double([$die yMax]) / $dbu}] um"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [expr {[$box xMin] / $cell}] [expr {[$box yMin] / $cell}]\
        [expr {[$box xMax] / $cell}] [expr {[$box yMax] / $cell}]"
}
dict for {key count} $usage {
    puts $report "$key $count"
}
close $report
