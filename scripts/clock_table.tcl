# -----------------------------------------------------------------------------
# clock_table.tcl  Clock insertion delay and skew against the limits
# -----------------------------------------------------------------------------

# =============================================================================
# Limits
# =============================================================================

set clocks            {clk clk_div2 clk_div4 aclk}
set corners           {slow fast}
set judged_corner     slow
set late_derate       1.05
set early_derate      0.95
set insertion_limit   {clk 2.700 clk_div2 3.200 clk_div4 3.200}
set domain_skew_limit 0.600
set crossing_limit    0.600
set unjoined_pairs    {{aclk clk_div2} {aclk clk_div4}}

# =============================================================================
# Design and corners
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

if {[info exists ::env(ODB_FILE)]} {
    set database $::env(ODB_FILE)
    read_db $database
} else {
    set database $::env(DEF_FILE)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_def $database
}

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc

# The limits are judged with these derates, whatever the mode file sets.
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -early -net_delay  $early_derate
set_timing_derate -late  -cell_delay $late_derate
set_timing_derate -late  -net_delay  $late_derate

# =============================================================================
# Parasitics
# =============================================================================

# Every corner takes its own SPEF (SPEF_SLOW, SPEF_FAST). Only a layout
# without any, such as the bad case's placed database, keeps the placement
# estimate.
source $platform/setRC.tcl
set parasitics {}
foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![file exists $::env($variable)]} {
            error "$variable names $::env($variable), which does not exist"
        }
        dict set parasitics $corner $::env($variable)
    }
}
if {![dict size $parasitics]} {
    estimate_parasitics -placement
} elseif {[dict size $parasitics] < [llength $corners]} {
    error "parasitics for [dict keys $parasitics] only, not for every corner of $corners"
}
dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
}

# =============================================================================
# Clock edges
# =============================================================================

# Arrivals are read as latencies, so every clock must rise at time 0.
with_output_to_variable text { report_clock_properties }
set found {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name period rise fall]} {
        dict set found $name $rise
    }
}
foreach clock $clocks {
    if {![dict exists $found $clock]} {
        error "clock $clock is not defined by $sdc"
    }
    if {[dict get $found $clock] != 0.0} {
        error "clock $clock rises at [dict get $found $clock] ns, not at 0"
    }
}

# =============================================================================
# Sinks
# =============================================================================

# The divider flops feed the generated clocks, so they are part of the tree
# and not its sinks.
set tree_registers {}
foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        foreach pin [get_fanin -to $source -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                dict set tree_registers [get_full_name $pin] 1
            }
        }
    }
}

# Each flop and macro clock pin is a sink of every clock that reaches it on
# a rising edge. The two-port macros take one clock on each side.
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $tree_registers $name]} {
        continue
    }
    set reached 0
    foreach corner $corners {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        foreach line [split [string trim $text] \n] {
            if {$line eq ""} {
                continue
            }
            if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> \
                      clock edge rise_early rise_late fall_early fall_late]} {
                error "unread arrival at $name: $line"
            }
            if {$edge ne "^" || $clock ni $clocks} {
                continue
            }
            # A clock that reaches the pin inverted is read on its fall.
            if {$rise_early ne "---"} {
                set times [list $rise_early $rise_late]
            } else {
                set times [list $fall_early $fall_late]
            }
            foreach time $times {
                if {![string is double -strict $time]} {
                    error "unread arrival at $name: $line"
                }
            }
            dict set arrivals $clock $corner $name $times
            set reached 1
        }
    }
    if {!$reached} {
        incr unclocked
    }
}

# =============================================================================
# Insertion delay and skew within each clock
# =============================================================================

set failures 0
set domain_rows {}
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $arrivals $clock $corner]} {
            error "clock $clock reaches no flop or macro at the $corner corner"
        }
        set sinks [dict get $arrivals $clock $corner]
        set earliest {}
        set latest {}
        dict for {name times} $sinks {
            lassign $times early late
            if {$earliest eq "" || $early < [lindex $earliest 0]} {
                set earliest [list $early $name]
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late $name]
            }
        }
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]

        set result info
        if {$corner eq $judged_corner} {
            set result pass
            if {$limit ne "" && [lindex $latest 0] > $limit} {
                puts [format "FAIL insertion %s %s: %.3f ns over %.3f ns at %s" \
                          $clock $corner [lindex $latest 0] $limit [lindex $latest 1]]
                set result FAIL
            }
            if {$skew > $domain_skew_limit} {
                puts [format "FAIL skew %s %s: %.3f ns over %.3f ns" $clock $corner $skew $domain_skew_limit]
                set result FAIL
            }
            if {$result eq "FAIL"} {
                incr failures
            }
        }
        lappend domain_rows [list $clock $corner [dict size $sinks] \
                                 [lindex $earliest 0] [lindex $latest 0] $limit \
                                 $skew $domain_skew_limit \
                                 [lindex $latest 1] [lindex $earliest 1] $result]
    }
}

# =============================================================================
# Crossing skew
# =============================================================================

# The timer names the endpoints of every crossing. Each endpoint is paired
# with every register of the launching clock in its fan-in, and the worst
# pair found is confirmed as a timed path before it is reported.
set crossing_rows {}
set unjoined [lmap pair $unjoined_pairs { lsort $pair }]
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        set launch_sinks  [dict get $arrivals $launch $judged_corner]
        set capture_sinks [dict get $arrivals $capture $judged_corner]
        set pairs {}
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                         -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 \
                         -scenes $judged_corner] {
            set capture_pin [get_property $end endpoint_clock_pin]
            if {$capture_pin eq ""} {
                continue
            }
            set capture_name [get_full_name $capture_pin]
            if {![dict exists $capture_sinks $capture_name]} {
                continue
            }
            set endpoint [get_property $end endpoint]
            foreach start [get_fanin -to $endpoint -startpoints_only] {
                set launch_name [get_full_name $start]
                if {[dict exists $launch_sinks $launch_name]} {
                    dict set pairs [list $launch_name [get_full_name $endpoint]] \
                        [list $start $endpoint $capture_name]
                }
            }
        }

        foreach corner $corners {
            set launch_times  [dict get $arrivals $launch $corner]
            set capture_times [dict get $arrivals $capture $corner]

            # Launch minus capture, late against early in the direction that
            # gives the larger magnitude
            set ranked {}
            dict for {key pair} $pairs {
                lassign $pair start endpoint capture_name
                lassign [dict get $launch_times [lindex $key 0]] launch_early launch_late
                lassign [dict get $capture_times $capture_name] capture_early capture_late
                set setup_side [expr {$launch_late - $capture_early}]
                set hold_side  [expr {$launch_early - $capture_late}]
                set skew [expr {abs($setup_side) >= abs($hold_side) ? $setup_side : $hold_side}]
                lappend ranked [list [expr {abs($skew)}] $skew $start $endpoint [lindex $key 0] $capture_name]
            }

            set worst {}
            foreach candidate [lsort -real -decreasing -index 0 $ranked] {
                lassign $candidate magnitude skew start endpoint
                foreach end [find_timing_paths -from $start -to $endpoint -path_delay min_max \
                                 -group_path_count 1 -scenes $corner] {
                    if {[get_name [get_property $end startpoint_clock]] eq $launch
                        && [get_name [get_property $end endpoint_clock]] eq $capture} {
                        set worst $candidate
                        break
                    }
                }
                if {$worst ne ""} {
                    break
                }
            }

            # Every pair but the unjoined ones must carry timed paths both
            # ways, so that a constraint cannot hide a crossing.
            if {$worst eq ""} {
                set result "no path"
                if {$corner eq $judged_corner && [lsort [list $launch $capture]] ni $unjoined} {
                    puts "FAIL crossing $launch to $capture $corner: no timed path"
                    set result FAIL
                    incr failures
                }
                lappend crossing_rows [list $launch $capture $corner 0 "" $crossing_limit "" "" $result]
                continue
            }
            lassign $worst magnitude skew start endpoint launch_name capture_name
            set result info
            if {$corner eq $judged_corner} {
                set result pass
                if {$magnitude > $crossing_limit} {
                    puts [format "FAIL crossing %s to %s %s: %.3f ns over %.3f ns from %s to %s" \
                              $launch $capture $corner $skew $crossing_limit $launch_name $capture_name]
                    set result FAIL
                    incr failures
                }
            }
            lappend crossing_rows [list $launch $capture $corner [llength $ranked] $skew \
                                       $crossing_limit $launch_name $capture_name $result]
        }
    }
}

# =============================================================================
# Reports
# =============================================================================

proc rst_table {channel caption header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set format [join [lmap width $widths { string cat %-$width s }] "  "]
    puts $channel ".. table:: $caption\n"
    puts $channel "   $rule"
    puts $channel "   [string trimright [format $format {*}$header]]"
    puts $channel "   $rule"
    foreach row $rows {
        puts $channel "   [string trimright [format $format {*}$row]]"
    }
    puts $channel "   $rule\n"
}

proc ns {value {missing none} {format %.3f}} {
    if {$value eq ""} {
        return $missing
    }
    format $format $value
}

file mkdir $::env(REPORT_DIR)
set rst_file $::env(REPORT_DIR)/clock_table.rst
set csv_file $::env(REPORT_DIR)/clock_table.csv

# CSV
set channel [open $csv_file w]
puts $channel "kind,clock,capture_clock,corner,count,early_ns,late_ns,insertion_limit_ns,skew_ns,skew_limit_ns,first_pin,second_pin,result"
foreach row $domain_rows {
    lassign $row clock corner count early late limit skew skew_limit latest_pin earliest_pin result
    puts $channel [join [list domain $clock "" $corner $count [ns $early] [ns $late] [ns $limit ""] \
                             [ns $skew] [ns $skew_limit] $latest_pin $earliest_pin $result] ,]
}
foreach row $crossing_rows {
    lassign $row launch capture corner count skew limit launch_pin capture_pin result
    puts $channel [join [list crossing $launch $capture $corner $count "" "" "" \
                             [ns $skew ""] [ns $limit] $launch_pin $capture_pin $result] ,]
}
close $channel

# RST
set sources {}
foreach corner $corners {
    if {[dict exists $parasitics $corner]} {
        lappend sources "the $corner corner from [file tail [dict get $parasitics $corner]]"
    } else {
        lappend sources "the $corner corner from the placement estimate"
    }
}
set channel [open $rst_file w]
set origin "the layout"
if {[info exists ::env(LAYOUT_DIGEST)] && $::env(LAYOUT_DIGEST) ne ""} {
    set origin "the final layout (DEF sha256 $::env(LAYOUT_DIGEST))"
}
if {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne ""} {
    append origin " of run $::env(RUN_NAME)"
}
if {[info exists ::env(COMMIT)] && $::env(COMMIT) ne ""} {
    append origin " at commit $::env(COMMIT)"
}
puts $channel ".. Written by scripts/clock_table.tcl (make clock-table) from $origin. Do not edit.\n"
puts $channel "Clock insertion delay and skew"
puts $channel "==============================\n"
puts $channel "The layout is read from ``[file tail $database]`` with the constraints of\
    ``$sdc``. Parasitics are taken for [join $sources { and }]. Clock\
    arrivals carry a late derate of $late_derate and an early derate of\
    $early_derate, without common path pessimism removal. The limits apply at\
    the $judged_corner corner, and the other corner is given for information.\
    The [dict size $tree_registers] registers that drive the generated clocks\
    are part of the tree and are not counted as sinks, and $unclocked register\
    clock pins are reached by no functional clock.\n"

puts $channel "Insertion delay runs from the block pin of each clock (``clk`` for the\
    divided clocks) to every flop and macro clock pin. Skew is the latest late\
    arrival less the earliest early arrival, and is given in ns like all\
    times below.\n"
set rows {}
foreach row $domain_rows {
    lassign $row clock corner count early late limit skew skew_limit latest_pin earliest_pin result
    lappend rows [list $clock $corner $count [ns $early] [ns $late] [ns $limit] [ns $skew] [ns $skew_limit] $result]
}
rst_table $channel "Insertion delay and skew of each clock" \
    {Clock Corner Sinks Earliest Latest "Insertion limit" Skew "Skew limit" Result} $rows

puts $channel "The following sinks give the latest and earliest arrival of each clock.\n"
set rows {}
foreach row $domain_rows {
    lassign $row clock corner count early late limit skew skew_limit latest_pin earliest_pin result
    lappend rows [list $clock $corner "``$latest_pin``" "``$earliest_pin``"]
}
rst_table $channel "Latest and earliest sinks" {Clock Corner "Latest sink" "Earliest sink"} $rows

puts $channel "Crossing skew is the launch arrival less the capture arrival over every\
    timed register pair between two clocks, with late against early in the\
    direction of the larger magnitude. A positive value loses setup margin and\
    a negative one hold margin. Pairs counts the register pairs examined.\n"
set rows {}
foreach row $crossing_rows {
    lassign $row launch capture corner count skew limit launch_pin capture_pin result
    lappend rows [list $launch $capture $corner $count [ns $skew none %+.3f] [ns $limit] $result]
}
rst_table $channel "Skew of each crossing" \
    {Launch Capture Corner Pairs Skew Limit Result} $rows

puts $channel "The following register pairs give the skew of each crossing.\n"
set rows {}
foreach row $crossing_rows {
    lassign $row launch capture corner count skew limit launch_pin capture_pin result
    if {$count == 0} {
        continue
    }
    lappend rows [list $launch $capture $corner "``$launch_pin``" "``$capture_pin``"]
}
rst_table $channel "Worst register pair of each crossing" \
    {Launch Capture Corner "Launch register" "Capture register"} $rows
close $channel

set channel [open $rst_file]
puts [read $channel]
close $channel

if {$failures} {
    puts "clock_table: $failures items over their limits"
    exit 1
}
puts "clock_table: every clock and crossing within its limits"
