# -----------------------------------------------------------------------------
# floorplan.tcl  Outline sized from the scan-replaced cell area
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

# Outline targets
set target_utilization 0.52
set aspect_ratio       1.5
set core_margin        $::env(CORE_MARGIN)

# =============================================================================
# Cell area after scan replacement
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_exempt $inst]} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr scan_flops
    }
}

# =============================================================================
# Core and die
# =============================================================================

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set placed_area [expr {$cell_area + $scan_area + $macro_area}]
set core_area   [expr {$placed_area / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Outline: cells %.0f um2, scan growth %.0f um2 on %d flops, macros %.0f um2" \
    $cell_area $scan_area $scan_flops $macro_area]
puts [format "Outline: core %.2f x %.2f um, utilization %.2f%%" \
    $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
