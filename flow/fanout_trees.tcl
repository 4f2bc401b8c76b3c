# -----------------------------------------------------------------------------
# fanout_trees.tcl  Buffer trees of the scan enable and the resets
# -----------------------------------------------------------------------------

# The library allows a fanout of 8, so the scan enable and each reset, which
# reach thousands of flops, need a tree. Repair built them of small buffers
# that each took about six pins. Here every net whose loads are all reset,
# scan enable or test enable pins, and that has more than 64 of them, gets a
# tree of exactly 8 loads a buffer, grouped by place: the loads are split in
# halves along the longer side of their box until each group holds 8, and a
# buffer stands at the middle of each group. The levels above are built the
# same way from the buffers' inputs. Repair then resizes what the wires need.

set tree_cell     sg13g2_buf_4
set tree_fanout   8
set tree_min_load 64
set tree_pins     {RESET_B SE SCE}

# Groups of at most size items {x y object}, by halving the longer side
proc tree_groups {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    concat [tree_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
           [tree_groups [lrange $sorted $first end] $size]
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc build_fanout_tree {block net master fanout} {
    set driver_net $net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set base  [string map {[ _ ] _ / _ . _ \\ ""} [$net getName]]
    set level 0
    set made  0
    while {[llength $loads] > $fanout} {
        set items {}
        foreach iterm $loads {
            lappend items [list {*}[iterm_point $iterm] $iterm]
        }
        set inputs {}
        set index 0
        foreach group [tree_groups $items $fanout] {
            set name "tree_${base}_${level}_${index}"
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_x]
            set x 0
            set y 0
            foreach item $group {
                lassign $item px py iterm
                incr x $px
                incr y $py
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm X] connect $out
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr index
            incr made
        }
        set loads $inputs
        incr level
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $driver_net} {
            $iterm connect $driver_net
        }
    }
    return [list $made $level]
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tree_cell]
set trees  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads 0
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in $tree_pins} {
            incr loads
        } else {
            incr other
        }
    }
    if {$other > 0 || $loads <= $tree_min_load || [llength [$net getBTerms]] > 0} continue
    lassign [build_fanout_tree $block $net $master $tree_fanout] made levels
    puts [format "Fanout tree: %-20s %5d loads  %4d buffers  %d levels" [$net getName] $loads $made $levels]
    incr trees
}
puts "Fanout trees: $trees nets"

# The new buffers take their supplies from the grid's connection rules.
global_connect
