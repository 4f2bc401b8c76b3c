# -----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a placed database without named ports
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# Ports named in REMOVE_PORTS leave the copy; their nets stay as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}

write_verilog $::env(NETLIST_FILE)
