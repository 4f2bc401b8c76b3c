# -----------------------------------------------------------------------------
# pins.tcl  Port sides and windows between the edge macros
# -----------------------------------------------------------------------------

set halo 20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set die_llx  [expr {double([$die xMin]) / $dbu}]
set die_urx  [expr {double([$die xMax]) / $dbu}]

# =============================================================================
# Windows left free by the macros on each edge
# =============================================================================

set west_low   $core_lly
set west_high  $core_ury
set north_from $core_llx
set south_from $core_llx
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set llx [expr {double([$box xMin]) / $dbu}]
    set lly [expr {double([$box yMin]) / $dbu}]
    set urx [expr {double([$box xMax]) / $dbu}]
    set ury [expr {double([$box yMax]) / $dbu}]
    set on_west  [expr {$llx - $core_llx < $halo}]
    set on_south [expr {$lly - $core_lly < $halo}]
    set on_north [expr {$core_ury - $ury < $halo}]
    if {$on_west && $on_south} { set west_low  [expr {max($west_low, $ury + $halo)}] }
    if {$on_west && $on_north} { set west_high [expr {min($west_high, $lly - $halo)}] }
    if {$on_north} { set north_from [expr {max($north_from, $urx + $halo)}] }
    if {$on_south} { set south_from [expr {max($south_from, $urx + $halo)}] }
}
puts [format "Pins: west %.1f to %.1f, north from %.1f, south from %.1f" \
    $west_low $west_high $north_from $south_from]

# =============================================================================
# Sample tap and clk, west
# =============================================================================

# The clk pin sits at mid height of the west band, beside the clk root.
place_pin -pin_name clk -layer $::env(IO_PLACER_H) \
    -location [list $die_llx [expr {($west_low + $west_high) / 2}]] -force_to_die_boundary

set_io_pin_constraint -region left:$west_low-$west_high \
    -pin_names {rst_n tap_i[*] tap_q[*] tap_chip_a tap_chip_b tap_epoch}

# =============================================================================
# AXI4-Lite and alarm, north
# =============================================================================

set_io_pin_constraint -region top:$north_from-$core_urx \
    -pin_names {aclk aresetn s_axi_*}

# The alarm register stands west of its port buffer, which stands under the
# pin, so the alarm pin keeps 40 um clear of the window's west end.
set_io_pin_constraint -region top:[expr {$north_from + 40.0}]-$core_urx \
    -pin_names {alarm}

# =============================================================================
# Scan, south
# =============================================================================

set_io_pin_constraint -region bottom:$south_from-$core_urx \
    -pin_names {scan_clk scan_mode scan_en scan_in[*] scan_out[*]}
