# -----------------------------------------------------------------------------
# macros.tcl  SRAM placement in three rows
# -----------------------------------------------------------------------------

# Keep-outs and channels, um
set halo           20.0
set row_channel    [expr {2 * $halo}]
set middle_channel 60.0

# Share of the free height that goes to the south band. The south band holds
# the FFT datapath and averager (about 6,500 cells), the north band the metric
# engine, correlator dump and AXI slave (about 8,000 cells).
set south_share [expr {6500.0 / (6500.0 + 8000.0)}]

# The flow sources this file inside a procedure.
global sram core_llx core_lly row_height site_width

# =============================================================================
# Geometry
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set site       [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The SRAM of each wrapper instance
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram [lindex [split [$inst getName] .] 0] $inst
    }
}
foreach wrapper {u_cap0 u_cap1 u_work0 u_work1 u_twid u_spec u_mask u_avg} {
    if {![dict exists $sram $wrapper]} {
        utl::error FLW 1 "No SRAM found under $wrapper"
    }
    set inst [dict get $sram $wrapper]
    set width($wrapper)  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height($wrapper) [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

proc on_sites {x} {
    upvar #0 core_llx origin site_width step
    expr {$origin + $step * ceil(($x - $origin) / $step - 1e-6)}
}

proc on_rows {y} {
    upvar #0 core_lly origin row_height step
    expr {$origin + $step * floor(($y - $origin) / $step + 1e-6)}
}

# A macro in R0 has its pins on the south edge, and MX turns them north.
proc place_sram {wrapper x y pin_edge} {
    set inst [dict get $::sram $wrapper]
    set orient [expr {$pin_edge eq "south" ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-8s %-4s at %9.2f %9.2f" $wrapper $orient $x $y]
}

# =============================================================================
# North row: capture bank 1 and averages, pins south
# =============================================================================

set x $core_llx
place_sram u_cap1 $x [on_rows [expr {$core_ury - $height(u_cap1)}]] south
set x [on_sites [expr {$x + $width(u_cap1) + $row_channel}]]
place_sram u_avg  $x [on_rows [expr {$core_ury - $height(u_avg)}]] south
set north_bottom [on_rows [expr {$core_ury - max($height(u_cap1), $height(u_avg))}]]

# =============================================================================
# South row: capture bank 0, spectrum and twiddles, pins north
# =============================================================================

set x $core_llx
place_sram u_cap0 $x $core_lly north
set x [on_sites [expr {$x + $width(u_cap0) + $row_channel}]]
place_sram u_spec $x $core_lly north
set x [on_sites [expr {$x + $width(u_spec) + $row_channel}]]
place_sram u_twid $x $core_lly north
set south_top [expr {$core_lly + max($height(u_cap0), $height(u_spec), $height(u_twid))}]

# =============================================================================
# Middle row: working banks pins south, mask bank pins north
# =============================================================================

set middle_height [expr {max($height(u_work0), $height(u_work1), $height(u_mask))}]
set free_height [expr {$north_bottom - $south_top - $middle_height - 4 * $halo}]
set middle_y [on_rows [expr {$south_top + 2 * $halo + $south_share * $free_height}]]

set middle_width [expr {$width(u_work0) + $width(u_work1) + $width(u_mask) + 2 * $middle_channel}]
set x [on_sites [expr {$core_urx - $halo - $middle_width}]]
place_sram u_work0 $x $middle_y south
set x [on_sites [expr {$x + $width(u_work0) + $middle_channel}]]
place_sram u_work1 $x $middle_y south
set x [on_sites [expr {$x + $width(u_work1) + $middle_channel}]]
place_sram u_mask  $x $middle_y north
