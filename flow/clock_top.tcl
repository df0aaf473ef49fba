# DESIGNED CLOCK TREES
# Procedures that flow/clock.tcl uses to build the three related clock trees by hand:
# leaf buffers over clusters of registers, an H-tree over the leaf drivers from a trunk,
# repeaters at a span limit, and delay buffers at the early leaf drivers. The plan's
# insertion budget gives the levels that these trees are built to.

# Every tree net with its level: the trunk's and the first levels' nets are the upper ones.
set tree_nets {}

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
# tree is longer than the limit.
proc join_with_span {net from_x from_y load to_x to_y name level} {
    global clock_top_span clock_repeater_buffer tree_nets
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
        set repeater [new_buffer $clock_repeater_buffer ${name}_repeater_$index $x $y]
        [$repeater findITerm A] connect $net
        set net [output_net $repeater]
        dict set tree_nets $net $level
    }
    $load disconnect
    $load connect $net
}

# Leaf buffers over clusters of the registers that a net clocks directly. Returns the
# sinks that the levels above must drive: the leaf buffers' inputs and the net's other
# loads, such as the leaf gates.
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

# A leaf gate loads its driver about twice as much as a leaf buffer.
proc load_count {sinks} {
    set count 0
    foreach sink $sinks {
        set master [[[lindex $sink 2] getInst] getMaster]
        incr count [expr {[string match ICG* [$master getName]] ? 2 : 1}]
    }
    return $count
}

proc box_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]
}

# The sink nearest a point: a node stands there, beside a leaf driver, so that it lands in
# a row between the macros and not inside one.
proc nearest_sink {sinks x y} {
    set best {}
    set best_distance 1e18
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $sink
        }
    }
    lrange $best 0 1
}

# Halves of a sink list across its longer side at the median.
proc halves {sinks} {
    lassign [box_of $sinks] low_x low_y high_x high_y
    set sorted [lsort -integer -index [expr {$high_x - $low_x >= $high_y - $low_y ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# The H-tree over the leaf drivers. A net at (x, y) that is to reach the sinks in a box
# drives them directly once their load count is at most clock_fanout; else the box is cut
# into halves across its longer side while that side is over clock_halves_above, into
# quarters while it is over clock_quarters_above, and below that its sinks are cut by
# count into as many parts, two, four or eight, as bring each within the fanout. The net drives
# a node for each part that holds sinks, beside the sink nearest the part's centroid. The
# first levels' nodes are the strong top buffer.
proc fan_out {net x y sinks box name level} {
    global clock_fanout clock_node_buffer clock_top_buffer clock_upper_levels
    global clock_halves_above clock_quarters_above tree_nets
    if {[load_count $sinks] <= $clock_fanout} {
        set index 0
        foreach sink $sinks {
            lassign $sink sink_x sink_y iterm
            join_with_span $net $x $y $iterm $sink_x $sink_y ${name}_$index $level
            incr index
        }
        return
    }
    lassign $box low_x low_y high_x high_y
    set width [expr {$high_x - $low_x}]
    set height [expr {$high_y - $low_y}]
    set mid_x [expr {($low_x + $high_x) / 2}]
    set mid_y [expr {($low_y + $high_y) / 2}]
    set longer [ord::dbu_to_microns [expr {max($width, $height)}]]
    if {$longer > $clock_quarters_above} {
        if {$longer > $clock_halves_above} {
            # a large box: halves across its longer side, so that no branch is long
            if {$width >= $height} {
                set boxes [list [list $low_x $low_y $mid_x $high_y] [list $mid_x $low_y $high_x $high_y]]
            } else {
                set boxes [list [list $low_x $low_y $high_x $mid_y] [list $low_x $mid_y $high_x $high_y]]
            }
        } else {
            set boxes [list [list $low_x $low_y $mid_x $mid_y] [list $mid_x $low_y $high_x $mid_y] \
                [list $low_x $mid_y $mid_x $high_y] [list $mid_x $mid_y $high_x $high_y]]
        }
        set parts {}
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
            lappend parts $part
        }
    } else {
        # as many parts by count, two, four or eight, as bring each within the fanout
        set parts [list $sinks]
        while {[llength $parts] < 8 && [load_count $sinks] > $clock_fanout * [llength $parts]} {
            set parts [concat {*}[lmap part $parts {halves $part}]]
        }
        set boxes [lmap part $parts {box_of $part}]
    }
    set cell [expr {$level < $clock_upper_levels ? $clock_top_buffer : $clock_node_buffer}]
    set index 0
    foreach part $parts part_box $boxes {
        if {![llength $part]} {
            continue
        }
        lassign [nearest_sink $part {*}[centroid $part]] node_x node_y
        set node [new_buffer $cell ${name}_$index $node_x $node_y]
        join_with_span $net $x $y [$node findITerm A] $node_x $node_y ${name}_$index $level
        dict set tree_nets [output_net $node] [expr {$level + 1}]
        fan_out [output_net $node] $node_x $node_y $part $part_box ${name}_$index [expr {$level + 1}]
        incr index
    }
}

# A tree from a root net at (x, y): leaf drivers, a trunk to the centre of their box, and
# the H-tree from there.
proc build_tree {net x y tag} {
    global clock_top_buffer tree_nets
    set sinks [leaf_drivers $net clock_$tag]
    set box [box_of $sinks]
    lassign $box low_x low_y high_x high_y
    lassign [nearest_sink $sinks {*}[centroid $sinks]] centre_x centre_y
    set centre [new_buffer $clock_top_buffer clock_${tag}_centre $centre_x $centre_y]
    dict set tree_nets $net 0
    join_with_span $net $x $y [$centre findITerm A] $centre_x $centre_y clock_${tag}_trunk 0
    dict set tree_nets [output_net $centre] 0
    fan_out [output_net $centre] $centre_x $centre_y $sinks $box clock_$tag 0
    return [llength $sinks]
}

# The latest register below a pin of the trees.
proc latest_below {iterm} {
    global latest_memo
    if {[dict exists $latest_memo $iterm]} {
        return [dict get $latest_memo $iterm]
    }
    set inst [$iterm getInst]
    set latest -1e9
    if {[is_register [$inst getMaster]]} {
        set latest [pin_arrival "[plain_name [$inst getName]]/CLK"]
    } else {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set latest [expr {max($latest, [latest_below $load])}]
                }
            }
        }
    }
    dict set latest_memo $iterm $latest
    return $latest
}
