# -----------------------------------------------------------------------------
# handoff_lib.tcl  Liberty timing view of the block at one corner
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# =============================================================================
# Corner
# =============================================================================

# The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C one.
set corner $::env(CORNER)
switch $corner {
    slow { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
    typ  { set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C }
    default { error "unknown corner $corner" }
}

# Only this corner is loaded, because with several the view takes the slow
# corner's clock-to-output at every corner.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(ODB_FILE)

# =============================================================================
# Constraints
# =============================================================================

# The mode file comes without its set_driving_cell lines, because the view
# would count the clock pin's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# =============================================================================
# Parasitics
# =============================================================================

# A SPEF that is already in place (sign-off's extraction of this corner) is
# read. Otherwise the layout is extracted with the platform's rules and the
# result becomes this corner's SPEF. Those rules have one process corner, so
# such a SPEF is the same at every corner.
source $platform/setRC.tcl
set spef $::env(SPEF_FILE)
if {![file exists $spef]} {
    puts "no sign-off extraction at $corner, extracting the routed layout"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# =============================================================================
# Timing view
# =============================================================================

write_timing_model -library_name manakin_sqm_$cell_corner -cell_name manakin_sqm $::env(LIB_FILE)
