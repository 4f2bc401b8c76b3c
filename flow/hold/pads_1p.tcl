# -----------------------------------------------------------------------------
# pads_1p.tcl  Hold pads of the single-port layout on the routed database
# -----------------------------------------------------------------------------
#
# Sign-off of the single-port layout of release 1.9 (run release_1_9) found
# one hold miss that the shift round of eco.tcl does not see: scan_in[4] to
# the scan input of u_corr.g_tap[8].u_tap.hold0_q[2], -2.7 ps in shift mode at
# the fast corner. The capture flop's clock comes through the holding bank's
# clock gate, and sign-off's timer puts it 45 ps later than the layout
# tool's, which gave the path +70 ps. A timing-driven round in the layout
# tool therefore cannot find it, and one run with sign-off's library padded
# 23 AXI output ports that sign-off meets (412 buffers) instead. This stage
# puts one delay cell in front of each pin listed below, beside the pin, and
# reroutes the nets that it touches. The path is a scan shift path only: its
# setup slack in shift mode is over 6 ns, and the functional mode does not
# time it.

set pads {
    {u_corr.g_tap[8].u_tap.hold0_q[2]$_DFF_PP0_/SCD sg13g2_dlygate4sd1_1}
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Only the plain fill comes out; the decap cells stay, held while the new
# cells are legalized around them.
set decaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
        $inst setPlacementStatus FIRM
        lappend decaps $inst
    }
}
global_route -start_incremental

set touched {}
set index 0
foreach pad $pads {
    lassign $pad pin_name cell
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "hold pad: no pin $pin_name in the layout"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "hold pad: $pin_name is not connected"
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "hold pad: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master "hold_pad_$index"]
    set pad_net [odb::dbNet_create $block "hold_pad_${index}_net"]
    $iterm disconnect
    $iterm connect $pad_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $pad_net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "hold pad: $pin_name has no shape"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$pad_net getName] $pad_net
    puts "HOLD PAD: $cell hold_pad_$index in front of $pin_name on net [$net getName]"
    incr index
}

# The port chains of eco.tcl stay held; only the pads and their neighbours
# are legalized.
detailed_placement
foreach inst $decaps {
    $inst setPlacementStatus PLACED
}
global_connect

# Every net of a new or moved cell is routed again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "HOLD PAD: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_hold_drc.rpt
filler_placement $fill_cells
global_connect

check_placement
write_db $::env(ODB_OUT)
