# -----------------------------------------------------------------------------
# macros.tcl  SRAM placement of the compact derivative (square core)
# -----------------------------------------------------------------------------

# Keep-outs and channels, um. Pin edges face each other across a pin channel;
# two blank edges may stand a blank channel apart (specification, section 12).
set halo          20.0
set blank_channel [expr {2 * $halo}]
set pin_channel   60.0

# The flow sources this file inside a procedure.
global sram core_llx core_lly core_urx row_height site_width width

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

# Snapping to the site and row grid, up (never less than a channel) or down
# (never past the core's edge)
proc sites_up {x} {
    upvar #0 core_llx origin site_width step
    expr {$origin + $step * ceil(($x - $origin) / $step - 1e-6)}
}

proc sites_down {x} {
    upvar #0 core_llx origin site_width step
    expr {$origin + $step * floor(($x - $origin) / $step + 1e-6)}
}

proc rows_up {y} {
    upvar #0 core_lly origin row_height step
    expr {$origin + $step * ceil(($y - $origin) / $step - 1e-6)}
}

proc rows_down {y} {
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
# West corners: capture banks, pins toward the tap pins between them
# =============================================================================

place_sram u_cap0 $core_llx $core_lly north
place_sram u_cap1 $core_llx [rows_down [expr {$core_ury - $height(u_cap1)}]] south

# =============================================================================
# South row: capture bank 0 and twiddles, pins north; the rest of the south
# edge is the scan window
# =============================================================================

set twid_x [sites_up [expr {$core_llx + $width(u_cap0) + $blank_channel}]]
place_sram u_twid $twid_x $core_lly north
set twid_top [expr {$core_lly + $height(u_twid)}]

# =============================================================================
# East column, bottom to top, against the east edge
# =============================================================================

# The column starts past the twiddle bank's pin strip. Its lowest macros are
# narrow, so the scan window and the twiddle bank's pins open onto the FFT
# region. The working banks and the spectrum and mask banks face each other
# across pin channels, and the averager's pins face the metric engine and
# AXI slave under the north edge.
proc east_x {wrapper} {
    sites_down [expr {$::core_urx - $::width($wrapper)}]
}

set y [rows_up [expr {$twid_top + $pin_channel}]]
place_sram u_work0 [east_x u_work0] $y north
set y [expr {$y + $height(u_work0)}]
set y [rows_up [expr {$y + $pin_channel}]]
place_sram u_work1 [east_x u_work1] $y south
set y [expr {$y + $height(u_work1)}]

set y [rows_up [expr {$y + $blank_channel}]]
place_sram u_spec [east_x u_spec] $y north
set y [expr {$y + $height(u_spec)}]
set y [rows_up [expr {$y + $pin_channel}]]
place_sram u_mask [east_x u_mask] $y south
set y [expr {$y + $height(u_mask)}]

set y [rows_up [expr {$y + $blank_channel}]]
place_sram u_avg [east_x u_avg] $y north
set y [expr {$y + $height(u_avg)}]

puts [format "SRAM east column ends at %.2f, %.2f um below the north edge" $y [expr {$core_ury - $y}]]
