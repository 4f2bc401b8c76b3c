# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off constraints of one mode and corner
# -----------------------------------------------------------------------------

set mode     $::env(MODE)
set corner   $::env(CORNER)
set top      $::env(TOP)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# =============================================================================
# Layout at this corner alone
# =============================================================================

# The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C one.
switch -glob $corner {
    fast_* { set sram_corner fast_1p32V_m55C }
    default { set sram_corner $corner }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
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

# The block's mode file measures the mean arrival as it is read, so the
# parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

# =============================================================================
# Reference registers
# =============================================================================

set channel [open $::env(SDC_IN)]
set text [read $channel]
close $channel

# Each variable that holds a clock reference becomes two figures: the early
# and the late rising arrival at the register that the mean arrival chose.
set references {}
foreach {match variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    lassign [at_mean_arrival $clock] option name pin_option pin
    if {$pin_option ne "-reference_pin"} {
        error "$clock has no clock tree to measure"
    }
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set arrival [sta::redirect_string_end]
    if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) f" $arrival -> early late]} {
        error "unread arrival of $clock at [get_full_name $pin]: $arrival"
    }
    dict set references $variable [list $clock [get_full_name $pin] $early $late]
}
if {![dict size $references]} {
    error "$::env(SDC_IN) takes no clock reference"
}

# =============================================================================
# Hand-off text
# =============================================================================

proc figure {value} {
    format %.4f $value
}

# A -max delay counts from the late arrival of the reference register and a
# -min delay from its early one, as the timer takes a reference pin. Outputs
# subtract the arrival, because their delay is required before the edge.
proc port_delay {command references variable option value objects} {
    lassign [dict get $references $variable] clock pin early late
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set lines {}
    foreach {side arrival} {-max late -min early} {
        if {$option ne "" && $option ne $side} continue
        lappend lines "$command -clock $clock $side \[expr {$value $sign \$${variable}_$arrival}\] $objects"
    }
    join $lines \n
}

set lines {}
set skip_banner 1
foreach line [split [string trimright $text] \n] {
    # Banner
    if {$skip_banner} {
        if {[string match "#*" $line] || $line eq ""} continue
        set skip_banner 0
    }

    # The figures need none of the sign-off's SDC procedures.
    if {[regexp {^source\s+\S*/sdc\.tcl$} $line]} continue

    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        lassign [dict get $references $variable] clock pin early late
        lappend lines "# Rising arrival of $clock at the register nearest the mean of its registers,"
        lappend lines "# $pin"
        lappend lines "set ${variable}_early [figure $early]"
        lappend lines "set ${variable}_late  [figure $late]"
        continue
    }

    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?([-0-9.]+)\s+(.+)$} \
             $line -> command variable option value objects]} {
        if {![dict exists $references $variable]} {
            error "unknown clock reference \$$variable in: $line"
        }
        lappend lines [port_delay $command $references $variable $option $value $objects]
        continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
        error "unhandled clock reference in: $line"
    }
    lappend lines $line
}
set body [join $lines \n]

# The views are of the routed block, so its clocks are always propagated.
set guarded {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
if {[string first $guarded $body] < 0} {
    error "$::env(SDC_IN) has no guarded set_propagated_clock"
}
set body [string map [list $guarded {set_propagated_clock [all_clocks]}] $body]
if {[string match *clock_tree_built* $body]} {
    error "unhandled use of clock_tree_built in $::env(SDC_IN)"
}

set name [file tail $::env(SDC_OUT)]
set rule "# [string repeat - 77]"
set channel [open $::env(SDC_OUT) w]
puts $channel $rule
puts $channel "# $name  [dict get {func Functional shift {Scan shift}} $mode] mode constraints for the top"
puts $channel $rule
puts $channel ""
puts $channel "# Written by flow/handoff_sdc.tcl (make handoff) from $::env(SDC_IN)"
puts $channel "# and the final layout, DEF sha256 $::env(LAYOUT_DIGEST). Do not edit."
puts $channel "# The port budgets count from the clock arrival at a reference register,"
puts $channel "# given below for this corner with the derates applied."
puts $channel ""
puts $channel [string trimleft $body \n]
close $channel

# =============================================================================
# Port paths of the block's own constraints
# =============================================================================

# Worst slack at every endpoint from an input and at every output, for the
# comparison with the hand-off file read alone
set channel [open $::env(RECORD_FILE) w]
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -$direction $ports -path_delay $delay \
                          -group_path_count 100000000 -endpoint_path_count 1] {
            puts $channel [format "%s %s %s %.6f" $direction $check \
                               [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
}
close $channel
