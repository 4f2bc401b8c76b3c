# -----------------------------------------------------------------------------
# slot_pins.tcl  Every pin where the slot's abstract has it
# -----------------------------------------------------------------------------

# A layout for a slot that another release already fills keeps that release's
# pins: before the pin placer runs, each one is fixed at the layer and shape
# that the slot's LEF abstract (SLOT_LEF) gives it, and the placer leaves it
# there. Every port must have exactly one shape there, and the abstract no
# signal port that the block lacks. The supply pins are the grid's and are
# left to it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $::env(SLOT_LEF)]
set pin ""
set layer ""
set shapes [dict create]
set supplies [dict create]
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN   { set pin [lindex $words 1]; set layer "" }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq ""} continue
            dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
        USE {
            if {[lindex $words 1] in {POWER GROUND}} { dict set supplies $pin 1 }
        }
        END {
            if {[lindex $words 1] eq $pin} { set pin "" }
        }
        OBS { set pin "" }
    }
}
close $channel

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes $name]} {
        error "port $name has no shape in the slot's abstract"
    }
    if {[llength [dict get $shapes $name]] != 1} {
        error "slot pin $name has [llength [dict get $shapes $name]] shapes in the slot's abstract"
    }
    lassign [lindex [dict get $shapes $name] 0] layer_name llx lly urx ury
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "slot pin $name is on unknown layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict unset shapes $name
    incr moved
}
foreach supply [dict keys $supplies] {
    dict unset shapes $supply
}
if {[dict size $shapes]} {
    error "the slot's abstract has pins that the block lacks: [dict keys $shapes]"
}
puts "Slot pins: $moved pins placed as in [file tail $::env(SLOT_LEF)]"
