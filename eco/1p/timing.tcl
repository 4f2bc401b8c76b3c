# -----------------------------------------------------------------------------
# timing.tcl  Slack by group and through the changed cells
# -----------------------------------------------------------------------------

# =============================================================================
# Libraries, layout, parasitics and constraints
# =============================================================================

# One corner a session, in OpenROAD's own timer, which sign-off runs, on the
# layout's DEF with sign-off's parasitics. The parasitics go in ahead of the
# constraints, which pick the port budgets' reference register from the
# arrivals that they find.
if {[info commands ::sta::set_input_delay_cmd] eq ""} {
    error "this timer is not sign-off's: run the script in openroad"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set mode   $::env(MODE)
set corner $::env(CORNER)
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "CORNER is slow or fast, not $corner" }
}

read_liberty $::env(LIB_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The paths come one a path group, so the worst is the least of them.
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    set least {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    format %.3f $least
}

set report [open $::env(REPORT_FILE) w]
puts $report "# library $::env(LIB_NAME), layout [file tail $::env(DEF_FILE)], parasitics [file tail $::env(SPEF_FILE)]"
puts $report [format "%-6s %-6s %-36s %9s %9s" mode corner group setup hold]

# =============================================================================
# Worst slack of each clock group
# =============================================================================

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    puts $report [format "%-6s %-6s %-36s %9s %9s" $mode $corner $clock \
                      [worst -path_delay max -to [get_clocks $clock]] \
                      [worst -path_delay min -to [get_clocks $clock]]]
}

# =============================================================================
# Paths through the cells that the change list touched
# =============================================================================

# A register is judged at its input pin, a gate through its output. A cell
# that one database lacks (a new or a removed one) is reported as absent.
set block [ord::get_db_block]
set names {}
set handle [open $::env(CHANGE) r]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    if {$kind eq "added" || $kind eq "connected" || ($kind eq "removed" && [lindex $fields 3] eq "logic")} {
        lappend names [lindex $fields 1]
    }
}
close $handle
if {![llength $names]} {
    error "no changed cells in $::env(CHANGE)"
}

set negative 0
foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $report [format "%-6s %-6s %-36s %9s %9s" $mode $corner $name absent absent]
        continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        set where [list -to [get_pins $name/D]]
    } else {
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
        set where [list -through $output]
    }
    set setup [worst -path_delay max {*}$where]
    set hold  [worst -path_delay min {*}$where]
    foreach slack [list $setup $hold] {
        if {$slack ne "none" && $slack < 0} {
            incr negative
        }
    }
    puts $report [format "%-6s %-6s %-36s %9s %9s" $mode $corner $name $setup $hold]
}

puts $report ""
puts $report "$negative negative slacks through changed cells"
close $report
