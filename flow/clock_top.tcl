# DESIGNED CLOCK TREES
# Procedures that flow/clock.tcl uses to build the three related clock trees by hand:
# leaf drivers by their registers, levels of buffers over them, repeaters at a span
# limit, and delay buffers that balance the branches. The plan's clock section gives the
# budget per level that these trees are built to.

# A sink is {x y iterm}, its place in database units.
proc sink_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc span_um {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves of a sink list. The cut runs across x or y between the first and the last
# quarter of the sinks, where the two halves' spans add up to the least, so that a half
# keeps to the channels between the macros rather than spanning them.
proc halves {sinks} {
    set count [llength $sinks]
    if {$count < 4} {
        set half [expr {$count / 2}]
        set sorted [lsort -integer -index 0 $sinks]
        return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
    }
    set best {}
    set best_cost 1e18
    foreach axis {0 1} {
        set sorted [lsort -integer -index $axis $sinks]
        # spans of every prefix and suffix, in both coordinates
        set prefix {}
        set low_x 1e18; set high_x -1e18; set low_y 1e18; set high_y -1e18
        foreach sink $sorted {
            lassign $sink x y
            set low_x [expr {min($low_x, $x)}]; set high_x [expr {max($high_x, $x)}]
            set low_y [expr {min($low_y, $y)}]; set high_y [expr {max($high_y, $y)}]
            lappend prefix [expr {$high_x - $low_x + $high_y - $low_y}]
        }
        set suffix {}
        set low_x 1e18; set high_x -1e18; set low_y 1e18; set high_y -1e18
        foreach sink [lreverse $sorted] {
            lassign $sink x y
            set low_x [expr {min($low_x, $x)}]; set high_x [expr {max($high_x, $x)}]
            set low_y [expr {min($low_y, $y)}]; set high_y [expr {max($high_y, $y)}]
            lappend suffix [expr {$high_x - $low_x + $high_y - $low_y}]
        }
        set suffix [lreverse $suffix]
        for {set cut [expr {$count / 4}]} {$cut <= $count - $count / 4} {incr cut} {
            set cost [expr {[lindex $prefix $cut-1] + [lindex $suffix $cut]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
            }
        }
    }
    return $best
}

# Clusters of at most size sinks within diameter um, by repeated halving.
proc clusters {sinks size diameter} {
    if {[llength $sinks] <= $size && [span_um $sinks] <= $diameter} {
        return [list $sinks]
    }
    lassign [halves $sinks] first second
    concat [clusters $first $size $diameter] [clusters $second $size $diameter]
}

# A sink list cut into parts parts by repeated halving; parts is a power of two.
proc parts_of {sinks parts} {
    set result [list $sinks]
    while {[llength $result] < $parts} {
        set next {}
        foreach part $result {
            if {[llength $part] >= 2} {
                lappend next {*}[halves $part]
            } else {
                lappend next $part
            }
        }
        if {[llength $next] == [llength $result]} {
            break
        }
        set result $next
    }
    return $result
}

proc new_buffer {cell name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    [$inst findITerm Y] getNet
}

# Joins a load pin to the net of a driver at (from_x, from_y). A way longer than the span
# limit takes repeaters on its L-shaped path, vertical leg first, so that no wire of the
# tree is longer than the limit. Every net made here is recorded with its level.
proc join_with_span {net from_x from_y load to_x to_y name level} {
    global clock_top_span clock_top_buffer tree_nets
    set limit [ord::microns_to_dbu $clock_top_span]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeaters [expr {($length + $limit - 1) / $limit - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set way [expr {$length * $index / ($repeaters + 1)}]
        set leg [expr {abs($to_y - $from_y)}]
        if {$way <= $leg} {
            set x $from_x
            set y [expr {$from_y + ($to_y > $from_y ? $way : -$way)}]
        } else {
            set x [expr {$from_x + ($to_x > $from_x ? $way - $leg : $leg - $way)}]
            set y $to_y
        }
        set repeater [new_buffer $clock_top_buffer ${name}_repeater_$index $x $y]
        [$repeater findITerm A] connect $net
        set net [output_net $repeater]
        dict set tree_nets $net $level
    }
    $load disconnect
    $load connect $net
}

# Leaf drivers: a leaf buffer for each cluster of the registers that a net clocks
# directly. Returns the sinks that the levels above must drive: the leaf buffers' inputs
# and the net's other loads, the leaf gates among them.
proc leaf_drivers {net name} {
    global clock_leaf_buffer clock_cluster_size clock_cluster_diameter
    set registers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_register [[$iterm getInst] getMaster]]} {
            lappend registers [sink_of $iterm]
        } else {
            lappend others [sink_of $iterm]
        }
    }
    set index 0
    foreach cluster [clusters $registers $clock_cluster_size $clock_cluster_diameter] {
        lassign [centroid $cluster] x y
        set leaf [new_buffer $clock_leaf_buffer ${name}_leaf_$index $x $y]
        foreach sink $cluster {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect [output_net $leaf]
        }
        lappend others [sink_of [$leaf findITerm A]]
        incr index
    }
    return $others
}

# The levels over the leaf drivers, an H-tree: a net at (x, y) that is to reach the sinks
# in a box drives them directly once they are at most clock_fanout and the box is within
# the leaf span. Else the box is cut into quarters, or into halves across its longer side
# where it is over twice as long as wide, and the net drives a node at the centre of each
# part that holds sinks. Nodes of the upper levels are the strong top buffer. The tree is
# kept as the children of each net.
proc fan_out {net x y sinks box name level} {
    global clock_fanout clock_leaf_span clock_node_buffer clock_top_buffer clock_upper_levels
    global tree_children
    lassign $box low_x low_y high_x high_y
    set width [expr {$high_x - $low_x}]
    set height [expr {$high_y - $low_y}]
    set loads 0
    foreach sink $sinks {
        incr loads [expr {[string match ICG* [[[[lindex $sink 2] getInst] getMaster] getName]] ? 2 : 1}]
    }
    if {$loads <= $clock_fanout
            && [ord::dbu_to_microns [expr {max($width, $height)}]] <= $clock_leaf_span} {
        set index 0
        foreach sink $sinks {
            lassign $sink sink_x sink_y iterm
            join_with_span $net $x $y $iterm $sink_x $sink_y ${name}_$index $level
            dict lappend tree_children $net $iterm
            incr index
        }
        return
    }
    set mid_x [expr {($low_x + $high_x) / 2}]
    set mid_y [expr {($low_y + $high_y) / 2}]
    if {[ord::dbu_to_microns [expr {max($width, $height)}]] <= $clock_leaf_span} {
        # a small box with many loads: halves by count
        set boxes {}
        foreach part [halves $sinks] {
            lassign [box_of $part] part_low_x part_low_y part_high_x part_high_y
            lappend boxes [list $part_low_x $part_low_y $part_high_x $part_high_y]
        }
    } elseif {$width > 2 * $height} {
        set boxes [list [list $low_x $low_y $mid_x $high_y] [list $mid_x $low_y $high_x $high_y]]
    } elseif {$height > 2 * $width} {
        set boxes [list [list $low_x $low_y $high_x $mid_y] [list $low_x $mid_y $high_x $high_y]]
    } else {
        set boxes [list [list $low_x $low_y $mid_x $mid_y] [list $mid_x $low_y $high_x $mid_y] \
            [list $low_x $mid_y $mid_x $high_y] [list $mid_x $mid_y $high_x $high_y]]
    }
    set cell [expr {$level < $clock_upper_levels ? $clock_top_buffer : $clock_node_buffer}]
    set index 0
    foreach part_box $boxes {
        lassign $part_box part_low_x part_low_y part_high_x part_high_y
        set part {}
        foreach sink $sinks {
            lassign $sink sink_x sink_y
            if {$sink_x >= $part_low_x && $sink_x < $part_high_x && $sink_y >= $part_low_y
                    && $sink_y < $part_high_y} {
                lappend part $sink
            }
        }
        if {![llength $part]} {
            continue
        }
        set node_x [expr {($part_low_x + $part_high_x) / 2}]
        set node_y [expr {($part_low_y + $part_high_y) / 2}]
        set node [new_buffer $cell ${name}_$index $node_x $node_y]
        join_with_span $net $x $y [$node findITerm A] $node_x $node_y ${name}_$index $level
        dict lappend tree_children $net [$node findITerm A]
        dict set ::tree_nets [output_net $node] [expr {$level + 1}]
        fan_out [output_net $node] $node_x $node_y $part $part_box ${name}_$index [expr {$level + 1}]
        incr index
    }
}

# The box around a list of sinks, one unit wider than the last sink so that it falls
# inside.
proc box_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]
}
