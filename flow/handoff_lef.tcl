# -----------------------------------------------------------------------------
# handoff_lef.tcl  LEF abstract of the routed block
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# Every layer that the block uses is blocked over the whole die, so the top
# routes over it on TopMetal2 alone and meets only the pins.
set raw $::env(LEF_FILE).raw
write_abstract_lef -bloat_occupied_layers $raw

# =============================================================================
# Header
# =============================================================================

set channel [open $raw]
set text [read $channel]
close $channel
if {![regexp {^#[^\n]*\n} $text first_line]} {
    error "the abstract does not start with a comment line"
}
set name [file tail $::env(LEF_FILE)]
set rule "# [string repeat - 77]"
set header [join [list $rule "# $name  LEF abstract of the routed block" $rule "" \
    "# Written by flow/handoff_lef.tcl (make handoff) from the final layout," \
    "# DEF sha256 $::env(LAYOUT_DIGEST). Do not edit." ""] \n]
set channel [open $::env(LEF_FILE) w]
puts -nonewline $channel $header[string range $text [string length $first_line] end]
close $channel
file delete $raw
