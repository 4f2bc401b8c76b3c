# -----------------------------------------------------------------------------
# check_constraints.tcl  Constraint coverage on the placed design
# -----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set mode $::env(MODE)
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]

# =============================================================================
# Queries that match nothing
# =============================================================================

# Every object query of the constraints is recorded, so that a name that
# matches nothing fails the check instead of leaving a constraint unapplied.
namespace eval ::coverage { variable misses {} }
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::coverage::$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::coverage::QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::coverage::misses "QUERY $args"
        }
        return $found
    }]
}

# =============================================================================
# Design and mode
# =============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)

set failures 0
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL $mode: $sdc stops: $message"
    incr failures
}
foreach miss $::coverage::misses {
    puts "FAIL $mode: $sdc: $miss matches nothing"
    incr failures
}

# =============================================================================
# Unconstrained endpoints and other gaps
# =============================================================================

set report $::env(REPORT_DIR)/check_setup_$mode.txt
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts "FAIL $mode: check_setup reports:"
    puts $findings
    incr failures
}

if {$failures} {
    puts "check_constraints $mode: $failures failures"
    exit 1
}
puts "check_constraints $mode: every endpoint constrained, every query matched"
