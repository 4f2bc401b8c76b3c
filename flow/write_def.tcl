# -----------------------------------------------------------------------------
# write_def.tcl  DEF of a placed database
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# A global placement is legalized first, without repair, so that the keep-outs
# can be checked on the rows.
if {[info exists ::env(LEGALIZE)] && $::env(LEGALIZE)} {
    detailed_placement
}

write_def $::env(DEF_FILE)
