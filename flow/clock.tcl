source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The trees run on M4 to M7, so their wires are estimated as M5 (19 ohm/um) rather than
# the platform's clock value of 51 ohm/um.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# A name may hold bus brackets, which a pattern takes as a character class, so the name
# is tried as it is and then with its brackets escaped.
proc pin_arrival {pin} {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {[llength $pins] != 1} {
        error "no single pin $pin"
    }
    set arrival [get_property $pins arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $pin"
    }
    return $arrival
}

proc plain_name {name} {
    string map {\\/ /} $name
}

# The database's instance behind what insert_buffer returns.
proc odb_inst {inst} {
    if {[string match *dbInst* $inst]} {
        return $inst
    }
    set name $inst
    if {[string match _*_p_* $inst]} {
        set name [get_full_name $inst]
    }
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {/ \\/} $name]] {
        set found [$block findInst $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "no instance $name"
}

proc is_register {master} {
    expr {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL"
          && [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]}
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from
# the registers that drive them. Their clock pins leave the tree here and are hung on the
# register tree once it stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    dict set macro_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
}
puts "clock tree: [dict size $macro_clocks] macro clock pins set aside"

# CLOCK TREES
set trunk_buffer $clock_trunk_buffer
set upper_buffer $clock_branch_buffer
set middle_buffer $clock_middle_buffer
set leaf_buffer $clock_leaf_buffer
set gate_cell $clock_gate_cell
set delay_buffer $clock_delay_buffer
set move_limit $clock_moves
set upper_branch_size $clock_branch_size
set upper_span 1e9
set leaf_size $clock_leaf_size
set branch_size $clock_branch_size
set leaf_span $clock_leaf_span
set snap_distance 5.0
set gate_direct $clock_gate_direct
set gate_span $clock_gate_span
set middle_span $clock_middle_span
set gate_top_size $clock_gate_direct
set upper_nets {}
set upper_nets_raw {}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size points {x y item}, split at the median of the wider side.
proc bisect {points size {span 1e9}} {
    if {[llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $width + $height <= $span} {
        return [list $points]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $index $points]
    if {[llength $points] <= $size} {
        set half [expr {[llength $points] / 2}]
        return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]]
    }
    # halves as even as a count of whole groups allows
    set groups [expr {int(ceil(double([llength $points]) / $size))}]
    set half [expr {int(ceil($groups / 2.0)) * [llength $points] / $groups}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]
}

set buffer_count 0
# A buffer at the centre of the given input pins, which move to its output.
proc drive {iterms cell prefix input_net} {
    global buffer_count
    set block [ord::get_db_block]
    set sx 0.0; set sy 0.0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $iterms]}]
    set y [expr {$sy / [llength $iterms]}]
    set best 1e9
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] mx my
        set d [expr {abs($mx - $x) + abs($my - $y)}]
        if {$d < $best} { set best $d; set bx $mx; set by $my }
    }
    if {$best > $::snap_distance} { set x $bx; set y $by }
    set name ${prefix}_$buffer_count
    incr buffer_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$cell ne $::leaf_buffer} { lappend ::upper_nets $name }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input_net
    $inst setLocation [ord::microns_to_dbu [expr {$x - 0.5}]] [ord::microns_to_dbu [expr {$y - 0.1}]]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# The tree below a net: registers in leaf clusters, gates with their own leaves beside the
# middle buffers, and branch levels up to few enough for the driver. Returns the level
# count below the net.
proc move_to_loads {inst iterms} {
    set sx 0.0; set sy 0.0
    foreach iterm $iterms { lassign [centre_of [$iterm getInst]] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    set x [expr {$sx / [llength $iterms]}]; set y [expr {$sy / [llength $iterms]}]
    set best 1e9
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] mx my
        set d [expr {abs($mx - $x) + abs($my - $y)}]
        if {$d < $best} { set best $d; set bx $mx; set by $my }
    }
    if {$best > $::snap_distance} { set x $bx; set y $by }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
proc move_to_sinks {inst} {
    set net [[$inst findITerm GCLK] getNet]
    set sx 0.0; set sy 0.0; set n 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
    }
    set x [expr {$sx / $n}]; set y [expr {$sy / $n}]
    set best 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] mx my
        set d [expr {abs($mx - $x) + abs($my - $y)}]
        if {$d < $best} { set best $d; set bx $mx; set by $my }
    }
    $inst setLocation [ord::microns_to_dbu $bx] [ord::microns_to_dbu $by]
    $inst setPlacementStatus PLACED
}

# The tree below a net: registers in leaf clusters, and each gate with its own tree beside
# the buffers that have as many levels below them. Returns the level count below the net.
proc build_tree {net prefix top_size} {
    global leaf_size branch_size leaf_buffer middle_buffer upper_buffer gate_cell
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} { lappend gates $iterm } else { lappend registers [list {*}[centre_of $inst] $iterm] }
    }
    set gate_nodes {}
    set deepest 0
    foreach iterm $gates {
        set inst [$iterm getInst]
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
        move_to_sinks $inst
        set gated_net [[$inst findITerm GCLK] getNet]
        set below [build_tree $gated_net ${prefix}_gated $::gate_top_size]
        set tops {}
        foreach top [$gated_net getITerms] { if {[$top isInputSignal]} { lappend tops $top } }
        set points [lmap top $tops {centre_of [$top getInst]}]
        set xs [lmap p $points {lindex $p 0}]; set ys [lmap p $points {lindex $p 1}]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $tops] > $::gate_direct || $spread > $::gate_span} {
            set a [drive $tops $upper_buffer ${prefix}_gate_driver $gated_net]
            $inst setLocation {*}[[$a getInst] getLocation]
            incr below
        } else {
            move_to_loads $inst $tops
        }
        lappend ::upper_nets_raw [$gated_net getName]
        dict lappend gate_nodes [expr {$below + 1}] [list {*}[centre_of $inst] $iterm]
        set deepest [expr {max($deepest, $below + 1)}]
    }
    set nodes {}
    foreach group [bisect $registers $leaf_size $::leaf_span] {
        set a [drive [lmap p $group {lindex $p 2}] $leaf_buffer ${prefix}_leaf $net]
        lappend nodes [list {*}[centre_of [$a getInst]] $a]
    }
    set levels 1
    while {1} {
        if {[dict exists $gate_nodes $levels]} {
            lappend nodes {*}[dict get $gate_nodes $levels]
        }
        if {[llength $nodes] <= $top_size && $levels >= $deepest} {
            break
        }
        set next {}
        set cell [expr {$levels == 1 ? $middle_buffer : $upper_buffer}]
        foreach group [bisect $nodes [expr {$levels <= 2 ? $branch_size : $::upper_branch_size}] [expr {$levels == 1 ? $::middle_span : $::upper_span}]] {
            set a [drive [lmap p $group {lindex $p 2}] $cell ${prefix}_branch $net]
            lappend next [list {*}[centre_of [$a getInst]] $a]
        }
        if {[llength $next] >= [llength $nodes]} {
            error "clock tree: no grouping at level $levels below [$net getName]"
        }
        set nodes $next
        incr levels
    }
    return $levels
}

# Extra levels as a chain of buffers from the driver toward the centre of its loads.
proc add_levels {net prefix count} {
    if {!$count} return
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set iterms {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend iterms $iterm } }
    set sx 0; set sy 0
    foreach iterm $iterms { lassign [[$iterm getInst] getLocation] x y; incr sx $x; incr sy $y }
    set load_x [expr {$sx / [llength $iterms]}]
    set load_y [expr {$sy / [llength $iterms]}]
    for {set i 0} {$i < $count} {incr i} {
        set iterms {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend iterms $iterm } }
        set a [drive $iterms $::upper_buffer ${prefix}_pad $net]
        set share [expr {double($count - $i) / ($count + 1)}]
        [$a getInst] setLocation [expr {int($driver_x + ($load_x - $driver_x) * $share)}] \
            [expr {int($driver_y + ($load_y - $driver_y) * $share)}]
    }
}

proc build_all {} {
    global clock_centre trunk_buffer upper_buffer gate_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    # trunk
    set port_net [[$block findBTerm clk_dsp] getNet]
    set dividers {}
    foreach name {u_clock_control/u_est_gate/u_icg u_clock_control/u_ctl_gate/u_icg} {
        set inst [$block findInst [string map {/ \\/} $name]]
        if {$inst eq "NULL"} { set inst [$block findInst $name] }
        lappend dividers $inst
    }
    set sinks {}
    foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    set trunk_0 [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_buffer_0]
    set trunk_end [odb::dbNet_create $block clock_trunk_end]
    set root_net [odb::dbNet_create $block clock_dsp_root]
    set root [odb::dbInst_create $block [$db findMaster $upper_buffer] clock_dsp_root_buffer]
    [$trunk_0 findITerm A] connect $port_net
    [$trunk_0 findITerm Y] connect $trunk_end
    [$root findITerm A] connect $trunk_end
    [$root findITerm Y] connect $root_net
    set pin [[$block findBTerm clk_dsp] getBBox]
    $trunk_0 setLocation [$pin xMin] [ord::microns_to_dbu 0.3]
    lassign $clock_centre cx cy
    $root setLocation [ord::microns_to_dbu [expr {$cx + 1}]] [ord::microns_to_dbu [expr {$cy + 0.3}]]
    foreach inst [list $trunk_0 $root] { $inst setPlacementStatus PLACED }
    foreach iterm $sinks {
        $iterm disconnect
        if {[$iterm getInst] in $dividers} { $iterm connect $trunk_end } else { $iterm connect $root_net }
    }
    set x 0
    foreach inst $dividers {
        $inst swapMaster [$db findMaster $gate_cell]
        $inst setLocation [ord::microns_to_dbu [expr {$cx + 3 + $x}]] [ord::microns_to_dbu $cy]
        $inst setPlacementStatus PLACED
        set x [expr {$x + 2}]
    }
    # trees
    # the root's loads split by x into as many parts as there are root buffers
    set parts $::clock_roots
    set points {}
    foreach iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { lappend points [list {*}[centre_of [$iterm getInst]] $iterm] } }
    set points [lsort -real -index 0 $points]
    set root_nets [list $root_net]
    for {set part 1} {$part < $parts} {incr part} {
        set extra [odb::dbInst_create $block [$db findMaster $upper_buffer] clock_dsp_root_buffer_$part]
        set extra_net [odb::dbNet_create $block clock_dsp_root_$part]
        [$extra findITerm A] connect $trunk_end
        [$extra findITerm Y] connect $extra_net
        $extra setLocation [ord::microns_to_dbu [expr {$cx + 1}]] [ord::microns_to_dbu [expr {$cy + 0.3 + 0.27 * $part}]]
        $extra setPlacementStatus PLACED
        lappend root_nets $extra_net
        lappend ::upper_nets_raw clock_dsp_root_$part
    }
    set total [llength $points]
    for {set part 0} {$part < $parts} {incr part} {
        foreach point [lrange $points [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]] {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect [lindex $root_nets $part]
        }
    }
    set levels(dsp) 0
    foreach net $root_nets {
        set levels(dsp,$net) [build_tree $net clock_dsp 4]
        set levels(dsp) [expr {max($levels(dsp), $levels(dsp,$net))}]
    }
    set levels(est) [build_tree [[[lindex $dividers 0] findITerm GCLK] getNet] clock_est 4]
    set levels(ctl) [build_tree [[[lindex $dividers 1] findITerm GCLK] getNet] clock_ctl 4]
    set most [tcl::mathfunc::max $levels(dsp) $levels(est) $levels(ctl)]
    puts "clock tree: levels below the trunk end, clk_dsp $levels(dsp), clk_est $levels(est), clk_ctl $levels(ctl)"
    foreach net $root_nets { add_levels $net clock_dsp [expr {$most - $levels(dsp,$net)}] }
    add_levels [[[lindex $dividers 0] findITerm GCLK] getNet] clock_est [expr {$most - $levels(est)}]
    add_levels [[[lindex $dividers 1] findITerm GCLK] getNet] clock_ctl [expr {$most - $levels(ctl)}]
    # fe_clk
    set fe_net [[$block findBTerm fe_clk] getNet]
    set fe_root [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_fe_root_buffer]
    set fe_root_net [odb::dbNet_create $block clock_fe_root]
    set sinks {}
    foreach iterm [$fe_net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    foreach iterm $sinks { $iterm disconnect; $iterm connect $fe_root_net }
    [$fe_root findITerm A] connect $fe_net
    [$fe_root findITerm Y] connect $fe_root_net
    set pin [[$block findBTerm fe_clk] getBBox]
    $fe_root setLocation [ord::microns_to_dbu 0.5] [$pin yMin]
    $fe_root setPlacementStatus PLACED
    set levels(fe) [build_tree $fe_root_net clock_fe 4]
    puts "clock tree: fe_clk $levels(fe) levels, [set ::buffer_count] buffers"
    create_ndr -name clock_double -width *2 -spacing *2
    apply_rules

    detailed_placement
}

# LEAF BALANCE
# Leaves whose output comes later than the aim take their input from one level higher, and
# leaves that come early take delay buffers in front, until every leaf of the related
# clocks lies within the window below the aim.
proc output_arrival {inst} {
    get_property [get_pins [$inst getName]/Y] arrival_max_rise
}
proc balance_leaves {aim window rounds {pattern {^clock_(dsp|est|ctl)_.*leaf_\d+$}} {cell ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::delay_buffer]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && ($cell eq "" || [[$inst getMaster] getName] eq $cell)} { lappend leaves $inst }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set moved 0
        set padded 0
        foreach leaf $leaves {
            set arrival [output_arrival $leaf]
            if {$arrival > $aim && ![info exists ::moved_once($leaf)]} {
                set input [$leaf findITerm A]
                set parent [[$input getNet] getFirstOutput]
                if {$parent eq "NULL"} continue
                set parent_inst [$parent getInst]
                if {![string match clock_* [$parent_inst getName]] || [[$parent_inst getMaster] getName] eq $::delay_buffer} continue
                set above [[$parent_inst findITerm A] getNet]
                if {[string match {clock_trunk*} [$above getName]]} continue
                if {[incr ::added([$above getName])] > $::move_limit} continue
                set ::moved_once($leaf) 1
                $input disconnect
                $input connect $above
                incr moved
            } elseif {$arrival < $aim - $window} {
                set input [$leaf findITerm A]
                set net [$input getNet]
                set name [$leaf getName]_delay_$round
                set pad [odb::dbInst_create $block $master $name]
                set pad_net [odb::dbNet_create $block ${name}_net]
                $input disconnect
                $input connect $pad_net
                [$pad findITerm Y] connect $pad_net
                [$pad findITerm A] connect $net
                $pad setLocation {*}[$leaf getLocation]
                $pad setPlacementStatus PLACED
                incr padded
            }
        }
        puts "clock balance round $round: $moved leaves moved up, $padded delay buffers"
        detailed_placement
    }
}

# LOAD SPLIT
# A branch buffer with a slow edge shares its loads with a copy beside it.
proc split_slow {limit rounds} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set split 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp {^clock_(dsp|est|ctl|fe)_.*(branch|driver|pad|root)} $name]} continue
            if {[get_property [get_pins $name/Y] slew_max] <= $limit} continue
            set net [[$inst findITerm Y] getNet]
            set points {}
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend points [list {*}[centre_of [$iterm getInst]] $iterm] } }
            if {[llength $points] < 2} continue
            set halves [bisect $points [expr {([llength $points] + 1) / 2}]]
            set a [drive [lmap p [lindex $halves 1] {lindex $p 2}] [[$inst getMaster] getName] ${name}_split [[$inst findITerm A] getNet]]
            if {[$net getNonDefaultRule] ne "NULL"} { lappend ::upper_nets_raw [[[[$a getInst] findITerm Y] getNet] getName] }
            incr split
        }
        puts "clock split round $round: $split buffers shared their loads"
        if {!$split} break
    }
}

proc apply_rules {} {
    foreach net [lsort -unique [concat $::upper_nets_raw clock_trunk_end clock_dsp_root clock_fe_root [lmap n $::upper_nets {string cat $n _net}]]] {
        if {[get_nets -quiet $net] eq ""} continue
        assign_ndr -ndr clock_double -net $net
        set_net_routing -layers M6-M7 [get_nets $net]
    }
}

# GATE BALANCE
# A bank gate whose leaves come later than the aim takes its clock from one level higher.
proc gate_latest {inst} {
    set latest 0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match clock_* [$load getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                set latest [expr {max($latest, [get_property [get_pins [plain_name [$load getName]]/[[$iterm getMTerm] getName]] arrival_max_rise])}]
            }
        }
    }
    return $latest
}
proc balance_gates {aim} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_gate $inst] || [string match u_clock_control* [$inst getName]]} continue
        if {[gate_latest $inst] <= $aim} continue
        set input [$inst findITerm CLK]
        set parent [[$input getNet] getFirstOutput]
        if {$parent eq "NULL" || ![string match clock_* [[$parent getInst] getName]]} continue
        set above [[[$parent getInst] findITerm A] getNet]
        if {[string match {clock_trunk*} [$above getName]]} continue
        $input disconnect
        $input connect $above
        incr moved
    }
    puts "clock balance: $moved gates moved up"
}

build_all
set_propagated_clock [all_clocks]
split_slow $clock_split_slew 3
apply_rules
balance_gates $clock_aim
balance_leaves $clock_middle_aim 1000 1 {^clock_(dsp|est|ctl)_branch_\d+$} $middle_buffer
balance_leaves $clock_aim $clock_window 3

# The tree's cells keep their places through the repairs that follow.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] || [is_gate $inst]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# SCAN CHAINS BY LEAF
# Each chain is stitched again in the order of its flops' clock leaves, so that most
# neighbours on a chain share a leaf buffer and their shift path sees no skew. Leaves are
# visited nearest first from the chain's first flop, and so are the flops of a leaf. The
# last flop stays last, since its output reaches scan_out through logic that it shares
# with the function. A synchronizer's first stage stays right before its second. Every
# chain keeps its flops, domain and ports.
set chain_file [file join [file dirname $::env(INPUT_DB)] scan_chains.txt]
set channel [open $chain_file]
set chains {}
while {[gets $channel line] >= 0} {
    lassign $line index position domain name
    dict lappend chains $index $name
    dict set chain_domain $index $domain
}
close $channel

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The nearest of the given {location item} entries to a location, taken out of the list.
proc take_nearest {entries_name location} {
    upvar $entries_name entries
    set best 0
    set best_distance 1e12
    set index 0
    foreach entry $entries {
        set gap [distance [lindex $entry 0] $location]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best $index
        }
        incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    return $entry
}

set order [open [file join [file dirname $::env(OUTPUT)] scan_chains.txt] w]
set shared 0
set links 0
dict for {index names} $chains {
    set flops [lmap name $names {odb_inst $name}]
    set start_net [[[lindex $flops 0] findITerm SI] getNet]

    # units of one flop, or a synchronizer's two stages
    set units {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set flop [lindex $flops $position]
        set unit [list $flop]
        if {[string match *_sync/stage_1* [plain_name [$flop getName]]]} {
            lappend unit [lindex $flops [incr position]]
        }
        if {$position == [llength $flops] - 1} {
            set last_unit $unit
        } else {
            dict lappend leaves [leaf_of [lindex $unit end]] [list [centre_of [lindex $unit 0]] $unit]
        }
    }
    set groups {}
    dict for {leaf members} $leaves {
        lappend groups [list [centre_of [[[$block findNet $leaf] getFirstOutput] getInst]] $members]
    }
    unset leaves
    set location [centre_of [lindex $flops 0]]
    set ordered {}
    while {[llength $groups]} {
        set members [lindex [take_nearest groups $location] 1]
        while {[llength $members]} {
            set unit [lindex [take_nearest members $location] 1]
            lappend ordered {*}$unit
            set location [centre_of [lindex $unit end]]
        }
    }
    lappend ordered {*}$last_unit

    # stitching
    set previous $start_net
    set position 0
    set last_leaf ""
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_leaf_$position"]
            [$flop findITerm QN] connect $previous
        }
        if {[leaf_of $flop] eq $last_leaf} {
            incr shared
        }
        set last_leaf [leaf_of $flop]
        incr links
        puts $order "$index $position [dict get $chain_domain $index] [plain_name [$flop getName]]"
        incr position
    }
}
close $order
puts [format "scan chains: %d flops restitched by leaf, %.1f%% of shift paths within one leaf" \
    $links [expr {100.0 * $shared / $links}]]

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each SRAM is clocked 30 to 40 ps ahead of the earliest register that drives its inputs,
# since the macros need 50 ps of hold, and the early clock gives it without hold buffers on every
# input. The clock is taken from the tree above that register, at the first buffer input
# early enough, through a buffer placed by the tap so that the tree's own loads keep their
# timing. Delay buffers by the macro close the rest of the gap.
proc driving_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set driver_inst [$driver getInst]
            set master [$driver_inst getMaster]
            if {[is_register $master]} {
                dict set registers $driver_inst 1
                break
            }
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
                break
            }
            set net [[$driver_inst findITerm A] getNet]
        }
    }
    dict keys $registers
}

# Buffer inputs above a register up to the first cell that is no buffer, latest first,
# each as {net arrival x y}. The list is empty where that cell does not drive root_net's
# tree, such as the clock gate of a register bank.
proc tree_taps {register root_net} {
    set taps {}
    set net [[$register findITerm CLK] getNet]
    while {1} {
        if {$net eq $root_net} {
            return $taps
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return {}
        }
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        set net [$input getNet]
        lappend taps [list $net [pin_arrival "[plain_name [$buffer getName]]/A"] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

set macro_lead_low 30.0
set macro_lead_high 40.0
set tap_delay 15.0
set wire_delay 0.3
set tap_tries 8
set tap_buffer BUFx4_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
set capture_buffer_cell BUFx8_ASAP7_75t_SL
set macro_leads {}
dict for {inst root_net} $macro_clocks {
    set name [plain_name [$inst getName]]
    set suffix [string map {/ _} $name]
    set pin "$name/clk"
    set registers [driving_registers $inst]
    if {![llength $registers]} {
        error "no register drives macro $name"
    }

    # earliest driving register, and the latest tap early enough on a register of the
    # macro's own tree
    set earliest 1e9
    set arrivals {}
    foreach register $registers {
        set arrival [pin_arrival "[plain_name [$register getName]]/CLK"]
        set earliest [expr {min($earliest, $arrival)}]
        lappend arrivals [list $register $arrival]
    }

    # Taps are tried in the order of the clock advance that they promise, the smallest advance of at
    # least 30 ps first, counting the tap buffer and the wire to the macro's pin.
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set candidates {}
    foreach entry $arrivals {
        foreach tap [tree_taps [lindex $entry 0] $root_net] {
            lassign $tap net tap_arrival x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set promised [expr {$earliest - $tap_arrival - $tap_delay - $wire_delay * $distance}]
            if {$promised >= $macro_lead_low} {
                dict set candidates $net [list {*}$tap $promised]
            }
        }
    }
    if {![dict size $candidates]} {
        error "no tap early enough for macro $name"
    }

    set tap_buffer_inst ""
    set best {}
    set tries 0
    foreach tap [lsort -real -increasing -index 4 [dict values $candidates]] {
        lassign $tap net tap_arrival x y
        if {$tap_buffer_inst eq ""} {
            [$inst findITerm clk] connect $net
            set tap_buffer_inst [odb_inst [insert_buffer -buffer_cell $tap_buffer \
                -load_pins [list [get_pins $pin]] -location [list $x $y] \
                -buffer_name clock_tap_buffer_$suffix -net_name clock_tap_$suffix]]
        } else {
            set tap_input [$tap_buffer_inst findITerm A]
            $tap_input disconnect
            $tap_input connect $net
            $tap_buffer_inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        }
        estimate_parasitics -placement
        set lead [expr {$earliest - [pin_arrival $pin]}]
        if {$best eq "" || $lead > [lindex $best 0]} {
            set best [list $lead $tap]
        }
        if {$lead >= $macro_lead_low || [incr tries] >= $tap_tries} {
            break
        }
    }

    # Where no tap gave the advance, the one that came nearest stays.
    if {[lindex $best 0] < $macro_lead_low} {
        lassign [lindex $best 1] net tap_arrival x y
        set tap_input [$tap_buffer_inst findITerm A]
        $tap_input disconnect
        $tap_input connect $net
        $tap_buffer_inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        estimate_parasitics -placement
    }

    dict set macro_leads $name [list $earliest $tap_arrival [$net getName] [llength $registers]]
}

# Later taps on a shared net move the earlier macros' clocks, so every lead is read again
# and padded once all macros hang on the tree.
dict for {name entry} $macro_leads {
    lassign $entry earliest tap_arrival net_name register_count
    set pin "$name/clk"
    set suffix [string map {/ _} $name]
    for {set count 0} {$count < 8} {incr count} {
        if {$earliest - [pin_arrival $pin] <= $macro_lead_high} {
            break
        }
        insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $pin]] \
            -buffer_name clock_lead_buffer_${suffix}_$count -net_name clock_lead_${suffix}_$count
        estimate_parasitics -placement
    }
    puts [format "macro clock: %-45s lead %6.1f ps, tap %6.1f ps on %s, %d registers" $name \
        [expr {$earliest - [pin_arrival $pin]}] $tap_arrival $net_name $register_count]
}

# READOUT HANDOFF
# The clk_est capture registers of the readout take the clk_dsp read register with no
# logic between. They must be clocked at the read register or up to 40 ps ahead of it.
# Their clock comes through buffers of their own from the clk_est tap that brings them
# about 20 ps ahead of the read register's earliest bit. The read register stays on the
# tree, and the insertion delay stays as built.
proc register_arrivals {pattern} {
    set arrivals {}
    foreach pin [get_pins -hierarchical $pattern] {
        lappend arrivals [pin_arrival [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        error "no register clock pins match $pattern"
    }
    return $arrivals
}

set read_pattern u_fft_engine/u_readout/pair_*/CLK
set capture_pattern u_fft_engine/u_readout/capture_*/CLK
set handoff_lead 20.0
set handoff_window 40.0

set est_root [[[odb_inst u_clock_control/u_est_gate/u_icg] findITerm GCLK] getNet]
set groups {}
foreach pin [get_pins -hierarchical $capture_pattern] {
    set register [odb_inst [file dirname [get_full_name $pin]]]
    set iterm [$register findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
}

# One clock buffer for the capture registers of each leaf net, at their centre. Each
# capture register is held against its own read register (capture_data[i] against
# pair_data[i]), and the buffer takes the latest tap at which no register of its group
# comes after its partner.
set read_pins {}
foreach pin [get_pins -hierarchical $read_pattern] {
    dict set read_pins [string map {\\ ""} [regsub {\$[^/]*/CLK$} [get_full_name $pin] ""]] \
        [get_full_name $pin]
}

proc partner_arrival {iterm} {
    set name [string map {\\ ""} [regsub {\$.*$} [plain_name [[$iterm getInst] getName]] ""]]
    pin_arrival [dict get $::read_pins [string map {/capture_ /pair_} $name]]
}

proc group_arrivals {iterms} {
    set lead 1e9
    set lag -1e9
    foreach iterm $iterms {
        set arrival [pin_arrival "[plain_name [[$iterm getInst] getName]]/CLK"]
        set partner [partner_arrival $iterm]
        set lead [expr {min($lead, $partner - $arrival)}]
        set lag [expr {max($lag, $partner - $arrival)}]
    }
    list $lead $lag
}

set index 0
foreach {leaf iterms} $groups {
    set sum_x 0
    set sum_y 0
    set partner_early 1e9
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set partner_early [expr {min($partner_early, [partner_arrival $iterm])}]
    }
    set centre_x [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]]
    set centre_y [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]
    set target [expr {$partner_early - $handoff_lead}]
    set candidates {}
    foreach iterm $iterms {
        foreach tap [tree_taps [$iterm getInst] $est_root] {
            lassign $tap net tap_arrival x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            set promised [expr {$tap_arrival + $tap_delay + $wire_delay * $distance}]
            if {$promised <= $target} {
                dict set candidates $net [list {*}$tap $promised]
            }
        }
    }
    if {![dict size $candidates]} {
        error "no clk_est tap early enough for the readout capture registers on $leaf"
    }
    set name readout_capture_clock_$index
    set capture_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_buffer_cell] \
        readout_capture_buffer_$index]
    set capture_net [odb::dbNet_create $block $name]
    [$capture_buffer findITerm Y] connect $capture_net
    $capture_buffer setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $capture_buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $capture_net
    }
    foreach tap [lsort -real -decreasing -index 4 [dict values $candidates]] {
        lassign $tap net tap_arrival
        set input [$capture_buffer findITerm A]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        if {[lindex [group_arrivals $iterms] 0] >= 0} {
            break
        }
    }

    # Delay buffers after the capture clock buffer close a lead over the window.
    for {set count 0} {$count < 6} {incr count} {
        lassign [group_arrivals $iterms] lead lag
        if {$lag <= $handoff_window || $lead - 15.0 < 0} {
            break
        }
        insert_buffer -buffer_cell $delay_buffer -net [get_nets $name] \
            -buffer_name ${name}_delay_buffer_$count -net_name ${name}_delay_$count
        estimate_parasitics -placement
    }
    lassign [group_arrivals $iterms] lead lag
    puts [format "readout handoff: %2d capture registers from %s, tap %.1f ps on %s, %.1f to %.1f ps ahead" \
        [llength $iterms] $leaf $tap_arrival [$net getName] $lead $lag]
    incr index
}
set read_early [tcl::mathfunc::min {*}[register_arrivals $read_pattern]]
set read_late [tcl::mathfunc::max {*}[register_arrivals $read_pattern]]
set capture_early [tcl::mathfunc::min {*}[register_arrivals $capture_pattern]]
set capture_late [tcl::mathfunc::max {*}[register_arrivals $capture_pattern]]
puts [format "readout handoff: read %.1f to %.1f ps, capture %.1f to %.1f ps" \
    $read_early $read_late $capture_early $capture_late]

# TIMING WITH THE TREES
# The port budgets count from the mean clock arrival, which the constraints take from the
# built trees once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Setup repair leaves the trees as built, so the insertion delay and the macro and readout
# arrivals stay where they were set.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

# REPORT AND SAVE
report_clock_skew
report_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
