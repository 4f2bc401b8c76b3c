# -----------------------------------------------------------------------------
# pdn.tcl  Core grid and SRAM straps on Metal5
# -----------------------------------------------------------------------------

# Strap widths and pitches, um
set metal1_width    0.44
set topmetal1_width 3.20
set topmetal1_pitch 75.60
set sram_width      2.20
set sram_pitch      30.24

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The Metal1 rails reach the TopMetal1 straps directly, and the TopMetal1 straps
# are the block's supply pins. Metal5 straps stand only over the SRAMs, because
# over the logic they block the rails' via stacks, which leaves bands of rows
# without supply, and take signal tracks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $metal1_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width \
    -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# =============================================================================
# SRAM grid
# =============================================================================

# Each SRAM brings VDD!, VDDARRAY! and VSS! up as vertical Metal4 bars, which
# only horizontal Metal5 straps can cross.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_width \
    -pitch $sram_pitch -offset [expr {$sram_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
