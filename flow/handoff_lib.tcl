# -----------------------------------------------------------------------------
# handoff_lib.tcl  Liberty timing view of one mode and corner
# -----------------------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)
set top    $::env(TOP)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# =============================================================================
# Layout at this corner alone
# =============================================================================

# Only this corner is loaded, because with several the view takes the slow
# corner's clock-to-output at every corner. The SRAMs have no fast view at
# -40 C, so the fast corner takes their -55 C one.
switch -glob $corner {
    fast_* { set sram_corner fast_1p32V_m55C }
    default { set sram_corner $corner }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The hand-off file comes without its set_driving_cell lines, because the view
# would count the clock pin's driver into every arc.
read_sdc $::env(SDC_FILE)

set raw $::env(LIB_FILE).raw
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $raw

# =============================================================================
# Clock tree sinks
# =============================================================================

# The divider flops stand beside the clk pin and drive only the divided
# clocks, so the top must not balance to them. They are found from the
# generated clocks of the functional mode, and a shift view takes the list of
# the functional view at its corner.
set dividers {}
set generated {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        foreach pin [get_fanin -to $source -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend dividers [get_full_name $pin]
                dict lappend generated [get_name $clock] [get_full_name $pin]
            }
        }
    }
}
if {[info exists ::env(DIVIDER_FILE)]} {
    set channel [open $::env(DIVIDER_FILE)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^divider (\S+)} $line -> pin]} {
            lappend dividers $pin
        }
    }
    close $channel
}
set dividers [lsort -unique $dividers]
if {![llength $dividers]} {
    error "no divider flops found"
}

# The view's clock tree paths carry no derates.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -late  -net_delay  1.0

# Latencies from a clock pin at one input slew, for each clock named:
# {clock {sink {rise_early rise_late fall_early fall_late}}} for every sink
# that the clock reaches, from the clock's own edges.
proc sink_latencies {port names slew} {
    set_input_transition $slew $port
    set edges {}
    foreach name $names {
        dict set edges $name [lmap time [[get_clocks $name] waveform] { sta::time_sta_ui $time }]
    }
    set found {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text { report_arrival -digits 6 $pin }
        dict for {name times} $edges {
            lassign $times rise fall
            if {![regexp -line "^\\($name \\^\\) r (\\S+):(\\S+) f" $text -> rise_early rise_late]
                || ![regexp -line "^\\($name v\\) r \\S+ f (\\S+):(\\S+)$" $text -> fall_early fall_late]
                || $rise_early eq "---" || $fall_early eq "---"} {
                continue
            }
            dict set found $name [get_full_name $pin] [list \
                [expr {$rise_early - $rise}] [expr {$rise_late - $rise}] \
                [expr {$fall_early - $fall}] [expr {$fall_late - $fall}]]
        }
    }
    set_input_transition 0 $port
    return $found
}

# {min_rise max_rise min_fall max_fall} over the sinks, less those named
proc tree_path {latencies {skip {}}} {
    set bounds {}
    dict for {pin times} $latencies {
        if {$pin in $skip} continue
        lassign $times rise_early rise_late fall_early fall_late
        if {![llength $bounds]} {
            set bounds $times
            continue
        }
        lassign $bounds min_rise max_rise min_fall max_fall
        set bounds [list [expr {min($min_rise, $rise_early)}] [expr {max($max_rise, $rise_late)}] \
                         [expr {min($min_fall, $fall_early)}] [expr {max($max_fall, $fall_late)}]]
    }
    return $bounds
}

# =============================================================================
# Clock tree paths of the view
# =============================================================================

set channel [open $raw]
set text [read $channel]
close $channel

# Index of the brace that closes the group opened at start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "unclosed group at $start"
}

# The written tables must equal the sinks within 0.5 ps up to an input slew
# of 0.65 ns, and within 2% at the two largest slews of the table. The writer
# counts the registers of the divided clocks under clk, and a divided clock
# falls on a rising edge of clk, so its latest fall can be a clk_div2 or
# clk_div4 register that follows the rise at the divider flop. Those registers
# are counted here too, each from the edges of its own clock. The tables are
# then rewritten from the clock's own registers less the divider flops, and
# the hand-off check holds them to the same tolerance.
set tolerance 0.0005
set steep_slew 0.65
set relative_tolerance 0.02
set sinks_report {}
set tree_report {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated] || [get_property $clock is_virtual]} continue
    set port [get_full_name [get_property $clock sources]]
    set pin_start [string first "pin(\"$port\") \{" $text]
    if {$pin_start < 0} {
        error "the view has no pin $port"
    }
    set pin_end [group_end $text $pin_start]

    # Each clock tree path group of the pin, with its table template
    set tables {}
    set position $pin_start
    while {[set start [string first "timing() \{" $text $position]] >= 0 && $start < $pin_end} {
        set end [group_end $text $start]
        set group [string range $text $start $end]
        set position $end
        if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} continue
        if {![regexp {timing_sense : positive_unate;} $group]} {
            error "$port has a clock tree path that is not positive unate"
        }
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {cell_EDGE\((\w+)\) \{\s*values\("([^"]*)"\);}]
            if {![regexp -indices $pattern $group -> template values]} {
                error "$port has no $side clock tree path cell_$edge"
            }
            lappend tables [list $side $edge [string range $group {*}$template] \
                                [expr {$start + [lindex $values 0]}] [expr {$start + [lindex $values 1]}]]
        }
    }
    if {[llength $tables] != 4} {
        error "$port has [llength $tables] clock tree path tables, not 4"
    }

    # Slews of the template, the same for the four tables
    set templates [lsort -unique [lmap table $tables { lindex $table 2 }]]
    if {[llength $templates] != 1} {
        error "$port takes several templates for its clock tree paths"
    }
    set template [lindex $templates 0]
    set pattern [string map [list TEMPLATE $template] \
        {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);}]
    if {![regexp $pattern $text -> slews]} {
        error "template $template is not a table of input slew alone"
    }
    set slews [split [string map {" " ""} $slews] ,]

    # Clocks divided from this one
    set name [get_name $clock]
    set divided {}
    dict for {divided_name pins} $generated {
        with_output_to_variable text_arrival { report_arrival [lindex $pins 0] }
        if {[string first "($name ^)" $text_arrival] >= 0} {
            lappend divided $divided_name
        }
    }

    # Every sink at every slew; the tables must equal them before the divider
    # flops and divided clocks are left out.
    set kept {}
    foreach slew $slews {
        set found [sink_latencies $port [list $name {*}$divided] $slew]
        if {![dict exists $found $name]} {
            error "$name reaches no register"
        }
        set latencies [dict get $found $name]
        set counted {}
        dict for {reaching sinks} $found {
            dict for {pin times} $sinks {
                dict set counted "$reaching $pin" $times
            }
        }
        lassign [tree_path $counted] min_rise max_rise min_fall max_fall
        set all [dict create min_rise $min_rise max_rise $max_rise min_fall $min_fall max_fall $max_fall]
        lassign [tree_path $latencies $dividers] min_rise max_rise min_fall max_fall
        dict lappend kept min_rise $min_rise
        dict lappend kept max_rise $max_rise
        dict lappend kept min_fall $min_fall
        dict lappend kept max_fall $max_fall
        lappend tree_report [list $port $slew $min_rise $max_rise $min_fall $max_fall]
        foreach table $tables {
            lassign $table side edge template first last
            set index [lsearch -exact $slews $slew]
            set written [lindex [split [string range $text $first $last] ,] $index]
            set measured [dict get $all ${side}_$edge]
            if {$slew <= $steep_slew} {
                set allowed $tolerance
            } else {
                set allowed [expr {$relative_tolerance * abs($measured)}]
            }
            if {abs($written - $measured) > $allowed} {
                error [format "%s %s %s at slew %s: the view gives %.5f, the sinks %.5f" \
                           $port $side $edge $slew $written $measured]
            }
        }
        if {$slew == 0} {
            foreach pin $dividers {
                if {[dict exists $latencies $pin]} {
                    lappend sinks_report [list $port $pin {*}[dict get $latencies $pin]]
                }
            }
        }
    }

    # New tables, from the last in the text back, so that the indices stay
    foreach table [lsort -integer -decreasing -index 3 $tables] {
        lassign $table side edge template first last
        set values [join [lmap value [dict get $kept ${side}_$edge] { format %.5f $value }] ,]
        set text [string replace $text $first $last $values]
    }
}

# =============================================================================
# View
# =============================================================================

set name [file tail $::env(LIB_FILE)]
set title [dict get {func Functional shift {Scan shift}} $mode]
set flops [join [lmap pin $dividers { file dirname $pin }] " and "]
set header [join [list \
    "/* [string repeat - 75]" \
    "   $name  $title mode timing view of $top" \
    "   [string repeat - 75]" \
    "" \
    "   Written by flow/handoff_lib.tcl (make handoff) from" \
    "   [file tail $::env(HANDOFF_SDC)] without its set_driving_cell lines" \
    "   and the final layout, DEF sha256 $::env(LAYOUT_DIGEST). Do not edit." \
    "   The clock tree paths leave out the divider flops, which drive only the" \
    "   divided clocks:" \
    "   $flops. */"] \n]
if {![regexp {^/\*[^\n]*\*/\n} $text first_line]} {
    error "the view does not start with a one-line comment"
}
set text $header\n[string range $text [string length $first_line] end]
set channel [open $::env(LIB_FILE) w]
puts -nonewline $channel $text
close $channel
file delete $raw

set channel [open $::env(SINKS_FILE) w]
puts $channel "# port sink rise_early rise_late fall_early fall_late (ns, at zero input slew, no derates)"
puts $channel "# tree port slew min_rise max_rise min_fall max_fall (ns, the clock tree paths of the view, unrounded)"
foreach pin $dividers {
    puts $channel "divider $pin"
}
foreach row $sinks_report {
    puts $channel [format "latency %s %s %.4f %.4f %.4f %.4f" {*}$row]
}
foreach row $tree_report {
    puts $channel [format "tree %s %s %.6f %.6f %.6f %.6f" {*}$row]
}
close $channel
