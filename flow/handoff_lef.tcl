# -----------------------------------------------------------------------------
# handoff_lef.tcl  LEF abstract of the routed block
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# Every layer that the block uses is blocked over the whole die, so the top
# routes over it on TopMetal2 alone and meets only the pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
