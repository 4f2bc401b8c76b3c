# -----------------------------------------------------------------------------
# scan_replace.tcl  Flops swapped for their scan twins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# Every scan enable joins the net of the scan_en port, which repair buffers
# later. Until the chains are stitched, each scan input reads the flop's own
# output, which holds the flop in shift mode.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set exempt  0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[scan_exempt $inst]} {
        incr exempt
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$scan_flop findITerm SCD] connect [dict get $nets Q]
    } else {
        [$scan_flop findITerm SCD] connect [dict get $nets Q_N]
    }
    incr swapped
}

puts "Scan replacement: $swapped flops swapped, $exempt left plain"
