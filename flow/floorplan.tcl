# -----------------------------------------------------------------------------
# floorplan.tcl  Fixed outline of the core and die
# -----------------------------------------------------------------------------

# Outline fixed at RTL freeze, 1.50:1 at 52% starting utilization. A
# derivative names its own core in sites and rows (CORE_SITES, CORE_ROWS).
set core_sites  [expr {[info exists ::env(CORE_SITES)] ? $::env(CORE_SITES) : 4434}]
set core_rows   [expr {[info exists ::env(CORE_ROWS)] ? $::env(CORE_ROWS) : 375}]
set core_margin $::env(CORE_MARGIN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# =============================================================================
# Core and die
# =============================================================================

# The floorplan snaps the core's lower left corner up onto the site and row
# grid, so the core starts on the first site and row past the margin (10.08
# and 11.34 um). The die ends one margin past the core.
set margin   [expr {round($core_margin * $dbu)}]
set core_llx [expr {$site_width * (($margin + $site_width - 1) / $site_width)}]
set core_lly [expr {$row_height * (($margin + $row_height - 1) / $row_height)}]
set core_urx [expr {$core_llx + $core_sites * $site_width}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]
set die_urx  [expr {$core_urx + $margin}]
set die_ury  [expr {$core_ury + $margin}]

proc um {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

puts [format "Outline: core %s x %s um (%d sites, %d rows), die %s x %s um, %.0f um2" \
    [um [expr {$core_urx - $core_llx}]] [um [expr {$core_ury - $core_lly}]] $core_sites $core_rows \
    [um $die_urx] [um $die_ury] [expr {double($die_urx) * $die_ury / $dbu / $dbu}]]

set ::env(DIE_AREA)  [list 0 0 [um $die_urx] [um $die_ury]]
set ::env(CORE_AREA) [list [um $core_llx] [um $core_lly] [um $core_urx] [um $core_ury]]
