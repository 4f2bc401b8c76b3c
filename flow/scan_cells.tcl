# -----------------------------------------------------------------------------
# scan_cells.tcl  Scan twins and scan exemptions of the flops
# -----------------------------------------------------------------------------

# Scan twin of each plain flop
set ::scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set ::reset_ports {rst_n aresetn}

proc scan_twin {master_name} {
    if {[dict exists $::scan_twins $master_name]} {
        return [dict get $::scan_twins $master_name]
    }
    return ""
}

proc net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# The divider flops drive the scan clock muxes, and the first stage of a reset
# synchronizer loads a constant one or samples a reset pin. Neither takes a
# scan mux in its data path: the first would delay the divided clocks, the
# second would let the chain release a reset.
proc scan_exempt {inst} {
    set q_net ""
    set d_net ""
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "Q"} { set q_net [$iterm getNet] }
        if {$name eq "D"} { set d_net [$iterm getNet] }
    }
    if {$q_net ne "NULL" && $q_net ne ""} {
        foreach iterm [$q_net getITerms] {
            if {[string match *_mux.u_cell [[$iterm getInst] getName]]} { return 1 }
        }
    }
    if {$d_net ne "NULL" && $d_net ne ""} {
        if {[string match *tiehi* [net_driver_master $d_net]]} { return 1 }
        foreach bterm [$d_net getBTerms] {
            if {[$bterm getName] in $::reset_ports} { return 1 }
        }
    }
    return 0
}
