# -----------------------------------------------------------------------------
# write_final.tcl  Final DEF and netlist of the routed block
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# Fill cells carry no logic and stay out of the netlist.
write_verilog -remove_cells {sg13g2_fill_*} $::env(NETLIST_FILE)
