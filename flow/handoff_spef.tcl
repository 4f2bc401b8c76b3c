# -----------------------------------------------------------------------------
# handoff_spef.tcl  Parasitics of the final layout at each corner
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(ODB_FILE)

# =============================================================================
# Extraction
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set typical $::env(SPEF_DIR)/$::env(TOP)_typ_1p20V_25C.spef
write_spef $typical

# =============================================================================
# Corners
# =============================================================================

# The flow's rules hold one process corner. The slow and fast files scale
# every capacitance by 1.12 and 0.88 through the header's unit, which is how
# sign-off forms its maximum and minimum RC corners from the same rules.
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set source [open $typical]
    set target [open $::env(SPEF_DIR)/$::env(TOP)_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
        error "$typical has no *C_UNIT 1 PF line to scale"
    }
}
