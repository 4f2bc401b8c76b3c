# -----------------------------------------------------------------------------
# post_global_place.tcl  Capture word registers at their macros' pins
# -----------------------------------------------------------------------------

# Each capture port's word register takes its SRAM's read word one clk period
# after the read at the slow corner's 6.7 ns access time. Global placement
# pulls the register toward the FFT that reads it, up to 700 um from the
# macro, and the read then misses setup. The register and the cells of its
# enable stand in front of the output pins instead, just past the halo.
set halo 20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  [$block getRows]

# =============================================================================
# Rows in front of a pin edge
# =============================================================================

# The first two rows past the halo, nearest first
proc rows_past_halo {rows pin_y facing halo dbu} {
    set candidates {}
    foreach row $rows {
        set box [$row getBBox]
        if {$facing eq "north" && [$box yMin] >= $pin_y + $halo * $dbu} {
            lappend candidates [list $row [expr {[$box yMin] - $pin_y}]]
        }
        if {$facing eq "south" && [$box yMax] <= $pin_y - $halo * $dbu} {
            lappend candidates [list $row [expr {$pin_y - [$box yMax]}]]
        }
    }
    set nearest {}
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 1] {
        lappend nearest [lindex $candidate 0]
    }
    return $nearest
}

# The cells that drive a register alone, two levels back: its enable
proc enable_cells {inst} {
    set cells {}
    set frontier [list $inst]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [$master isSequential]} continue
                    lappend cells $source
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# =============================================================================
# Word registers
# =============================================================================

set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(u_cap[01])_port\.rd_word\[([0-9]+)\]} $name -> bank bit] &&
        [[$inst getMaster] isSequential]} {
        dict set registers $bank $bit $inst
    }
}

set moved 0
foreach bank {u_cap0 u_cap1} {
    set macro [$block findInst $bank.u_macro]
    if {$macro eq "NULL"} {
        utl::error FLW 2 "No SRAM found under $bank"
    }
    set facing [expr {[$macro getOrient] eq "MX" ? "north" : "south"}]
    set pin_y [[$macro findITerm {A_DOUT[0]}] getBBox]
    set pin_y [expr {$facing eq "north" ? [$pin_y yMax] : [$pin_y yMin]}]
    set two_rows [rows_past_halo $rows $pin_y $facing $halo $dbu]

    for {set bit 0} {$bit < 32} {incr bit} {
        set pin_box [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set row [lindex $two_rows [expr {$bit % 2}]]
        set y [[$row getBBox] yMin]

        if {![dict exists $registers $bank $bit]} {
            utl::error FLW 3 "No word register for bit $bit of $bank"
        }
        set register [dict get $registers $bank $bit]

        foreach inst [concat [list $register] [enable_cells $register]] {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "Word registers: $moved cells moved to the capture banks' output pins"

source [file join [file dirname [info script]] .. post_global_place.tcl]
