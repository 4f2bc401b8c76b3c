# -----------------------------------------------------------------------------
# scan_stitch_bad.tcl  Stitching of a layout with a loose scan enable
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

set block [ord::get_db_block]

# Scan enable of one correlator flop left open
foreach inst [$block getInsts] {
    if {[string match u_corr.* [$inst getName]] &&
        [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] disconnect
        puts "Scan enable disconnected at [$inst getName]"
        break
    }
}

source [file join [file dirname [info script]] .. .. flow scan_stitch.tcl]
