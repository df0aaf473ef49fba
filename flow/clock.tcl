source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The trees run on M4 to M7, so their wires are estimated as M5 (19 ohm/um) rather than
# the platform's clock value of 51 ohm/um.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# A name may hold bus brackets, which a pattern takes as a character class, so the name
# is tried as it is and then with its brackets escaped. With both corners loaded,
# arrival_min_rise gives the fast corner's early arrival.
proc pin_arrival {pin {property arrival_max_rise}} {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {[llength $pins] != 1} {
        error "no single pin $pin"
    }
    set arrival [get_property $pins $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival ($property) at $pin"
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

proc centre_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# CLUSTERS
# A sink is {x y iterm}, its place in database units. Clusters come from halving a list
# across its longer side at the median until each part holds at most size sinks within
# diameter um.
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

proc clusters {sinks size diameter} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $diameter} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 $half-1] $size $diameter] \
        [clusters [lrange $sorted $half end] $size $diameter]
}

# BANK CLOCK GATES AS LEAVES
# A bank gate with a tree of its own behind it adds three levels to its registers. Each
# bank gate of the related clocks is cloned instead for every cluster of its registers,
# and each clone, a strong gate by the cluster, drives its registers directly and takes
# the place of a leaf buffer. The clones share the gate's enable, test enable and clock.
# The divider gates start the divided clocks and stay single; the front-end FIFO's
# entry gates are on fe_clk, which has no insertion target, and keep the builder's trees.
set divider_gates {u_clock_control/u_est_gate/u_icg u_clock_control/u_ctl_gate/u_icg}
set fe_clk_net [[$block findBTerm fe_clk] getNet]
set gate_master [[ord::get_db] findMaster $clock_gate_leaf_cell]
set leaf_gates {}
set bank_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]
        || [plain_name [$inst getName]] in $divider_gates
        || [[$inst findITerm CLK] getNet] eq $fe_clk_net} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            if {![is_register [[$iterm getInst] getMaster]]} {
                error "bank gate [plain_name [$inst getName]] drives a cell that is no register"
            }
            lappend sinks [sink_of $iterm]
        }
    }
    incr bank_gates
    set index 0
    foreach cluster [clusters $sinks $clock_gate_leaf_size $clock_gate_leaf_diameter] {
        lassign [centroid $cluster] x y
        if {$index == 0} {
            set gate $inst
            $gate swapMaster $gate_master
        } else {
            set gate [odb::dbInst_create $block $gate_master "[$inst getName]_leaf_$index"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_leaf_$index"]
            [$gate findITerm GCLK] connect $net
            foreach sink $cluster {
                [lindex $sink 2] disconnect
                [lindex $sink 2] connect $net
            }
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend leaf_gates $gate
        incr index
    }
}
puts "clock gates: $bank_gates bank gates cloned into [llength $leaf_gates] leaf gates"
set leaf_gate_set {}
foreach gate $leaf_gates {
    dict set leaf_gate_set $gate 1
}
detailed_placement
estimate_parasitics -placement

# CLOCK TREES
# One build from the clk_dsp port. The divided clocks leave their clock gates on the
# clk_dsp tree, and the builder balances the gated branches against the root's own, so all
# three trees end at one insertion delay. The leaf gates count as leaf drivers.
set_cts_config -leaf_gates [lmap gate $leaf_gates {plain_name [$gate getName]}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
estimate_parasitics -placement

# CLK_EST AHEAD
# The builder ends clk_est at clk_dsp's insertion delay. The readout's capture registers
# in clk_est must lead their clk_dsp read registers, and the read registers' leaf gates
# leave them among clk_dsp's earliest registers. The clk_est gate therefore takes its
# clock from the root buffer's own net, one level higher on the clk_dsp tree, which moves
# the whole domain ahead by that level and keeps its own skew. The gate and the buffer that
# it drives stand beside the root net's tree buffer, so the root net gains only the gate's
# pin: joined where the gate was placed, 26 um away, the gate put 7 ps on every clk_dsp
# register at placement. clk_ctl stays where the builder put it: its crossings with clk_est
# then differ by the move, within the crossing limit.
set est_gate_name u_clock_control/u_est_gate/u_icg
set est_gate [odb_inst $est_gate_name]
set before [pin_arrival $est_gate_name/CLK]
set root_buffer ""
foreach iterm [[[$block findBTerm clk_dsp] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq ""} {
    error "no root buffer on the clk_dsp port"
}
set root_net [[$root_buffer findITerm Y] getNet]
set first_buffer ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set first_buffer [$iterm getInst]
    }
}
lassign [$first_buffer getLocation] first_x first_y
set moved_cells [list $est_gate]
foreach iterm [[[$est_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend moved_cells [$iterm getInst]
    }
}
foreach cell $moved_cells {
    $cell setLocation $first_x $first_y
    $cell setPlacementStatus PLACED
}
[$est_gate findITerm CLK] disconnect
[$est_gate findITerm CLK] connect $root_net
estimate_parasitics -placement
puts [format "clk_est ahead: %s clocked at %.1f ps, before %.1f ps, beside %s" \
    $est_gate_name [pin_arrival $est_gate_name/CLK] $before [$first_buffer getName]]

# SCAN CHAINS BY LEAF
# Each chain is stitched again in the order of its flops' clock leaves, so that most
# neighbours on a chain share a leaf buffer and their shift path sees no skew. Leaves are
# visited nearest first from the chain's first flop, and so are the flops of a leaf. The
# first and last flops keep their places, so the scan ports see the paths they had, and
# the last flop's output reaches scan_out through logic that it shares with the function. A synchronizer's first stage stays right before its second. Every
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

# A read register of the readout drives its handoff net, which takes no cell, and hold
# repair cannot pad a scan input on it. Such a scan input takes the net through a buffer
# of its own, whose output net repair may pad.
set scan_taps 0
proc scan_source {net flop} {
    global scan_taps
    if {![$net isDoNotTouch]} {
        return $net
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_tap_$scan_taps]
    set tap_net [odb::dbNet_create $block scan_tap_net_$scan_taps]
    join_net [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $tap_net
    lassign [centre_of $flop] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    incr scan_taps
    return $tap_net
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
        if {$position == [llength $unit] - 1} {
            set first_unit $unit
        } elseif {$position == [llength $flops] - 1} {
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
    set location [centre_of [lindex $first_unit end]]
    set ordered $first_unit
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
        join_net [$flop findITerm SI] [scan_source $previous $flop]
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
puts "scan chains: $scan_taps scan inputs on handoff nets take a buffer"
puts [format "scan chains: %d flops restitched by leaf, %.1f%% of shift paths within one leaf" \
    $links [expr {100.0 * $shared / $links}]]

# MACRO CLOCK BRANCHES
# Each SRAM is clocked 30 to 40 ps ahead of the earliest register that drives its inputs,
# since the macros need 50 ps of hold, and the early clock gives it without hold buffers on
# every input. A macro's branch is a tap buffer beside the tree buffer whose input it taps,
# so the tree sees one small input pin, and a pin buffer beside the macro's clock pin, so
# the long wire never carries the pin's 25 fF. A BUFx4 tap buffer driving the pin over up
# to 111 um left 12 pins over 60 ps at TT (run r26), and strong tap buffers loaded the
# tree (run r25, trial t10).

# Buffer and leaf gate inputs above a register up to the first cell that is neither,
# latest first, each as {net arrival x y}. A leaf gate is passed through, since the tree
# above it runs free, and a macro beside a bank's registers can take its clock there. The
# list is empty where that cell does not drive root_net's tree, such as a divider gate.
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
        if {[dict exists $::leaf_gate_set $buffer]} {
            set input [$buffer findITerm CLK]
        } elseif {[string match BUF* [[$buffer getMaster] getName]]} {
            set input [$buffer findITerm A]
        } else {
            return {}
        }
        lassign [$buffer getLocation] x y
        set net [$input getNet]
        lappend taps [list $net [pin_arrival "[plain_name [$buffer getName]]/[[$input getMTerm] getName]"] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

proc earliest_arrival {registers} {
    set earliest 1e9
    foreach register $registers {
        set earliest [expr {min($earliest, [pin_arrival "[plain_name [$register getName]]/CLK"])}]
    }
    return $earliest
}

# The tap buffer's input moves to another tap net and place.
proc move_tap {buffer net x y} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    estimate_parasitics -placement
}

# A long branch runs tap buffer, wire, pin buffer, pin. A short one leaves the pin buffer
# out and the tap buffer drives the pin.
proc set_branch {macro tap_cell pin_cell long} {
    set clock_pin [$macro findITerm clk]
    set branch_net [[$tap_cell findITerm Y] getNet]
    $clock_pin disconnect
    [$pin_cell findITerm A] disconnect
    if {$long} {
        [$pin_cell findITerm A] connect $branch_net
        $clock_pin connect [[$pin_cell findITerm Y] getNet]
    } else {
        $clock_pin connect $branch_net
    }
}

set macro_lead_low 30.0
set macro_lead_high 40.0
set macro_lead_aim 35.0
set tap_tries 8
set tap_buffer BUFx4_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL

# A macro whose tap lies within short_branch of its clock pin takes one buffer at the tap,
# which drives the pin: a BUFx4 over 32 um gave 54 ps at TT (run r26). Its sizes stay at
# the small input pins.
set short_branch 40.0
set tap_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set short_branch_delay 35.0
set short_branch_delay_per_um 0.3

# Pin buffers from the slowest: the trim steps through them after the taps are chosen.
# The branch delay that orders the taps is the routed delay of the branches of run r26's
# trial t27, a BUFx4 tap buffer, its wire and a pin buffer, about 60 ps and 0.4 ps per um.
set pin_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set pin_buffer_first BUFx6f_ASAP7_75t_SL
set branch_delay 60.0
set branch_delay_per_um 0.4
set pin_buffer_gap 1.5

# Every buffer and leaf gate input on root_net's register tree, each as
# {net arrival x y} at the cell, so that a macro can take its clock from a tree net near
# its pin rather than only from the chains above its own registers.
proc register_tree_taps {root_net} {
    set taps {}
    set valid [dict create $root_net 1]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register [$inst getMaster]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set chain {}
        while {$net ne "NULL" && ![dict exists $valid $net]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set buffer [$driver getInst]
            if {[dict exists $::leaf_gate_set $buffer]} {
                set input [$buffer findITerm CLK]
            } elseif {[string match BUF* [[$buffer getMaster] getName]]} {
                set input [$buffer findITerm A]
            } else {
                break
            }
            lappend chain $net $buffer $input
            set net [$input getNet]
        }
        set reached [expr {$net ne "NULL" && [dict exists $valid $net] && [dict get $valid $net]}]
        foreach {chain_net buffer input} $chain {
            dict set valid $chain_net $reached
            if {$reached} {
                lassign [$buffer getLocation] x y
                lappend taps [list [$input getNet] \
                    [pin_arrival "[plain_name [$buffer getName]]/[[$input getMTerm] getName]"] \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    return $taps
}

# A tap's promised advance and whether its branch is long, kept per net at the net's
# cell nearest the pin, in the lower or upper dict named.
proc add_tap {tap earliest pin_x pin_y half_name other_name} {
    global short_branch short_branch_delay short_branch_delay_per_um branch_delay branch_delay_per_um
    upvar $half_name half
    upvar $other_name other
    lassign $tap net tap_arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $short_branch} {
        set promised [expr {$earliest - $tap_arrival - $short_branch_delay - $short_branch_delay_per_um * $distance}]
    } else {
        set promised [expr {$earliest - $tap_arrival - $branch_delay - $branch_delay_per_um * $distance}]
    }
    set entry [list $net $tap_arrival $x $y $promised [expr {$distance > $short_branch}] $distance]
    foreach name {half other} {
        if {[dict exists [set $name] $net] && [lindex [dict get [set $name] $net] 6] <= $distance} {
            return
        }
    }
    dict unset other $net
    dict set half $net $entry
}

set nearby_radius 60.0
set macro_branches {}
dict for {inst root_net} $macro_clocks {
    set name [plain_name [$inst getName]]
    set suffix [string map {/ _} $name]
    set pin "$name/clk"
    set registers [driving_registers $inst]
    if {![llength $registers]} {
        error "no register drives macro $name"
    }
    set earliest [earliest_arrival $registers]

    # candidate taps on the chains above the driving registers, by promised advance
    set pin_box [[$inst findITerm clk] getBBox]
    set macro_box [$inst getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set pin_x [ord::dbu_to_microns [$macro_box xMin]]
        set pin_buffer_x [expr {$pin_x - $pin_buffer_gap - 1.0}]
    } else {
        set pin_x [ord::dbu_to_microns [$macro_box xMax]]
        set pin_buffer_x [expr {$pin_x + $pin_buffer_gap}]
    }
    set lower {}
    set upper {}
    foreach register $registers {
        set chain [tree_taps $register $root_net]
        set middle [expr {([llength $chain] + 1) / 2}]
        set index 0
        foreach tap $chain {
            if {$index < $middle} {
                add_tap $tap $earliest $pin_x $pin_y lower upper
            } elseif {![dict exists $lower [lindex $tap 0]]} {
                add_tap $tap $earliest $pin_x $pin_y upper lower
            }
            incr index
        }
    }

    # Taps near the pin on any part of the register tree count as lower when they come
    # in the later half of the earliest register's arrival.
    if {![info exists tree_taps_of($root_net)]} {
        set tree_taps_of($root_net) [register_tree_taps $root_net]
    }
    foreach tap $tree_taps_of($root_net) {
        lassign $tap net tap_arrival x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $nearby_radius} {
            continue
        }
        if {$tap_arrival >= $earliest / 2} {
            add_tap $tap $earliest $pin_x $pin_y lower upper
        } elseif {![dict exists $lower $net]} {
            add_tap $tap $earliest $pin_x $pin_y upper lower
        }
    }
    if {![dict size $lower] && ![dict size $upper]} {
        error "no tap on the tree above the registers of macro $name"
    }

    # branch cells, the pin buffer first placed beside the pin
    lassign [lindex [dict values [dict merge $upper $lower]] 0] net tap_arrival x y
    [$inst findITerm clk] connect $net
    set tap_cell [odb_inst [insert_buffer -buffer_cell $tap_buffer -load_pins [list [get_pins $pin]] \
        -location [list $x $y] -buffer_name clock_tap_buffer_$suffix -net_name clock_tap_$suffix]]
    set pin_cell [odb_inst [insert_buffer -buffer_cell $pin_buffer_first -load_pins [list [get_pins $pin]] \
        -location [list $pin_buffer_x $pin_y] \
        -buffer_name clock_pin_buffer_$suffix -net_name clock_pin_$suffix]]

    # The taps below the middle of each register's chain come first, and the upper taps
    # only where none of those clocks the macro ahead of its earliest register: upper taps
    # load nets above thousands of registers, and nine of them on one net put clk_dsp's
    # insertion at 358.7 ps and the readout handoff 8 ps behind at FF (run r27, trial t30). In each
    # half, the taps are tried from the smallest promised advance of at least 25 ps, then
    # the others, largest first. The whole branch is measured, and the first tap that
    # gives 30 ps stays. Otherwise the best tried stays.
    set best {}
    foreach half [list $lower $upper] {
        set ordered [lsort -real -increasing -index 4 [dict values $half]]
        set first [lsearch -real -bisect -index 4 $ordered [expr {$macro_lead_low - 5.0}]]
        set ordered [concat [lrange $ordered $first+1 end] [lreverse [lrange $ordered 0 $first]]]
        set tries 0
        foreach tap $ordered {
            lassign $tap net tap_arrival x y promised long
            $tap_cell swapMaster [[ord::get_db] findMaster [expr {$long ? $tap_buffer : [lindex $tap_buffers end]}]]
            set_branch $inst $tap_cell $pin_cell $long
            move_tap $tap_cell $net $x $y
            set lead [expr {$earliest - [pin_arrival $pin]}]
            if {$best eq "" || ([lindex $best 0] < $macro_lead_low && $lead > [lindex $best 0])} {
                set best [list $lead $tap]
            }
            if {$lead >= $macro_lead_low || [incr tries] >= $tap_tries} {
                break
            }
        }
        if {[lindex $best 0] >= 0} {
            break
        }
    }
    lassign [lindex $best 1] net tap_arrival x y promised long
    $tap_cell swapMaster [[ord::get_db] findMaster [expr {$long ? $tap_buffer : [lindex $tap_buffers end]}]]
    set_branch $inst $tap_cell $pin_cell $long
    move_tap $tap_cell $net $x $y
    if {!$long} {
        set pin_net [[$pin_cell findITerm Y] getNet]
        odb::dbInst_destroy $pin_cell
        odb::dbNet_destroy $pin_net
        set pin_cell $tap_cell
        estimate_parasitics -placement
    }
    dict set macro_branches $name [list $registers $tap_cell $pin_cell $tap_arrival [$net getName]]
}

# TRIM
# Later taps on a shared net move the earlier macros' clocks, so every advance is read
# again once all macros hang on the tree. The pin buffer's size sets the advance within
# the window, and delay buffers ahead of the tap buffer take off what the slowest size
# leaves over 40 ps. Of all the sizes and delay buffer counts tried, the one nearest the
# window stays.
proc branch_lead {registers pin} {
    expr {[earliest_arrival $registers] - [pin_arrival $pin]}
}

proc window_miss {lead} {
    global macro_lead_low macro_lead_high macro_lead_aim
    expr {100.0 * max(0.0, $macro_lead_low - $lead, $lead - $macro_lead_high) + abs($lead - $macro_lead_aim)}
}

dict for {name branch} $macro_branches {
    lassign $branch registers tap_cell pin_cell tap_arrival net_name
    set pin "$name/clk"
    set suffix [string map {/ _} $name]
    set tap_input_name "[plain_name [$tap_cell getName]]/A"
    set pads {}
    set states {}
    while {1} {
        set slowest 1e9
        set sizes [expr {$pin_cell eq $tap_cell ? $tap_buffers : $pin_buffers}]
        foreach cell $sizes {
            $pin_cell swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set lead [branch_lead $registers $pin]
            lappend states [list [window_miss $lead] [llength $pads] $cell $lead]
            set slowest [expr {min($slowest, $lead)}]
        }
        if {$slowest <= $macro_lead_high || [llength $pads] >= 4} {
            break
        }
        set pad [odb_inst [insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $tap_input_name]] \
            -buffer_name clock_lead_buffer_${suffix}_[llength $pads] -net_name clock_lead_${suffix}_[llength $pads]]]
        $pad setLocation {*}[$tap_cell getLocation]
        lappend pads $pad
    }
    lassign [lindex [lsort -real -index 0 $states] 0] miss pad_count cell lead
    while {[llength $pads] > $pad_count} {
        set pad [lindex $pads end]
        set input_net [[$pad findITerm A] getNet]
        set output_net [[$pad findITerm Y] getNet]
        set tap_input [$tap_cell findITerm A]
        $tap_input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output_net
        $tap_input connect $input_net
        set pads [lrange $pads 0 end-1]
    }
    $pin_cell swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    lassign [centre_of $tap_cell] tap_x tap_y
    lassign [centre_of $pin_cell] pin_x pin_y
    puts [format "macro clock: %-45s lead %6.1f ps, tap %6.1f ps on %s, %s at the pin, %d delay buffers, branch %.1f um" \
        $name [branch_lead $registers $pin] $tap_arrival $net_name $cell $pad_count \
        [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
}

# LATE LEAVES
# The latest clk_dsp registers sit behind a leaf buffer that drives several leaf gates,
# which the builder sizes for slew rather than delay (52 to 57 ps at that level in run
# r24). Each round takes the clk_dsp registers later than late_target and steps the
# buffer above their leaf gate, or their own leaf buffer, up one size in clock_buffers.
# A round that puts the latest register more than 2 ps later is taken back: a larger
# buffer loads the level above it, and growing 70 leaf buffers at once put the latest
# register 2 ps later in a trial. The estimate does not resolve a smaller step: a first
# round taken back over 0.9 ps left routed insertion 9 ps later than the same tree with
# it kept (run r27, trials t32 and t34). This comes after the macro taps, whose buffers
# load the tree.
set late_target 332.0
set port_net [[$block findBTerm clk_dsp] getNet]

# Whether a clock net reaches root going up through buffers, and through the leaf gates
# as well where through_gates is 1. Results are kept per root and mode for every net on
# the way, since the registers of one leaf share their walk.
proc reaches_root {net root {through_gates 0}} {
    set key [list $root $through_gates]
    set path {}
    set result 0
    while {1} {
        if {$net eq $root} {
            set result 1
            break
        }
        if {[info exists ::reaches_root($key,$net)]} {
            set result $::reaches_root($key,$net)
            break
        }
        lappend path $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {$through_gates && [dict exists $::leaf_gate_set $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach visited $path {
        set ::reaches_root($key,$visited) $result
    }
    return $result
}

set dsp_registers {}
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && [reaches_root [[$inst findITerm CLK] getNet] $port_net 1]} {
        lappend dsp_registers $inst
    }
}

# the latest arrival, and the leaf buffers of the registers after late_target with the
# size that each would step up to
proc late_leaves {} {
    global dsp_registers late_target clock_buffers leaf_gate_set
    set leaf_buffers {}
    set latest 0
    foreach inst $dsp_registers {
        set arrival [pin_arrival "[plain_name [$inst getName]]/CLK"]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival <= $late_target} {
            continue
        }
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[dict exists $leaf_gate_set $leaf]} {
            set leaf [[[[$leaf findITerm CLK] getNet] getFirstOutput] getInst]
        }
        set size [lsearch $clock_buffers [[$leaf getMaster] getName]]
        if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
            dict set leaf_buffers $leaf [list [[$leaf getMaster] getName] [lindex $clock_buffers $size+1]]
        }
    }
    list $latest $leaf_buffers
}

set grown 0
lassign [late_leaves] latest leaf_buffers
for {set round 0} {$round < 4 && [dict size $leaf_buffers]} {incr round} {
    dict for {leaf sizes} $leaf_buffers {
        $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes 1]]
    }
    estimate_parasitics -placement
    lassign [late_leaves] after next_buffers
    puts [format "late leaves: round %d, %d leaf buffers one size up, latest clk_dsp register %.1f ps, before %.1f ps" \
        $round [dict size $leaf_buffers] $after $latest]
    if {$after > $latest + 2.0} {
        dict for {leaf sizes} $leaf_buffers {
            $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
        }
        estimate_parasitics -placement
        puts "late leaves: round $round taken back"
        break
    }
    incr grown [dict size $leaf_buffers]
    set latest $after
    set leaf_buffers $next_buffers
}
puts [format "late leaves: %d steps up in size, latest clk_dsp register %.1f ps" $grown $latest]

# DIVIDER REGISTERS ON THE BALANCED TREE
# The builder clocks the divider registers beside its first buffer, far ahead of every
# other clk_dsp register, although nothing needs them early. They move to the nearest leaf
# whose registers are clocked within 10 ps of the median clk_dsp register.
set divider_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_control/(phase|est_div|ctl_div)} [plain_name [$inst getName]]]
        && [is_register [$inst getMaster]]} {
        lappend divider_registers $inst
    }
}

# clk_dsp registers behind buffers alone, by the net at their clock pins
set candidates {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || $inst in $divider_registers
        || ![reaches_root [[$inst findITerm CLK] getNet] $port_net]} {
        continue
    }
    lappend candidates [list [pin_arrival "[plain_name [$inst getName]]/CLK"] $inst]
}
set median [lindex [lsort -real -index 0 $candidates] [expr {[llength $candidates] / 2}] 0]
lassign [centre_of [lindex $divider_registers 0]] divider_x divider_y
set best ""
set best_distance 1e9
foreach candidate $candidates {
    lassign $candidate arrival inst
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
    if {$distance < $best_distance && abs($arrival - $median) <= 10.0} {
        set best_distance $distance
        set best [[$inst findITerm CLK] getNet]
    }
}
if {$best eq ""} {
    error "no clk_dsp leaf within 10 ps of the median $median ps"
}
foreach inst $divider_registers {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $best
}
estimate_parasitics -placement
puts [format "divider registers: %d on %s, %.1f um away, median clk_dsp register %.1f ps" \
    [llength $divider_registers] [$best getName] $best_distance $median]

# READOUT HANDOFF
# The clk_est capture registers of the readout take the clk_dsp read register with no
# logic between, so hold at the shared edge is met by clock arrival alone: each capture
# register is clocked at least handoff_lead ahead of its own read register
# (capture_data[i] against pair_data[i]) and at most handoff_window ahead. The capture
# registers stay on clk_est's balanced leaves. The launch side moves instead: a leaf gate
# that clocks read registers takes delay buffers ahead of its clock input until its read
# registers lead their capture registers, so the register pins keep the gate's own slew,
# and no read register passes read_latest. A capture register that no such delay can
# serve, or whose read register has no leaf gate, moves to the nearest clk_est leaf that is early enough, within
# handoff_leaf_distance.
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
set handoff_lead_fast 15.0
set handoff_window 70.0
set read_latest 338.0
set handoff_leaf_distance 40.0
set launch_delay_cells {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

set est_root [[[odb_inst u_clock_control/u_est_gate/u_icg] findITerm GCLK] getNet]

set read_pins {}
foreach pin [get_pins -hierarchical $read_pattern] {
    dict set read_pins [string map {\\ ""} [regsub {\$[^/]*/CLK$} [get_full_name $pin] ""]] \
        [get_full_name $pin]
}

proc partner_pin {iterm} {
    set name [string map {\\ ""} [regsub {\$.*$} [plain_name [[$iterm getInst] getName]] ""]]
    dict get $::read_pins [string map {/capture_ /pair_} $name]
}

proc clock_pin_of {inst} {
    return "[plain_name [$inst getName]]/CLK"
}

# capture registers and, for each leaf gate of read registers, the capture registers that
# its read registers feed
set captures {}
set by_gate {}
foreach pin [get_pins -hierarchical $capture_pattern] {
    set register [odb_inst [file dirname [get_full_name $pin]]]
    set iterm [$register findITerm CLK]
    set partner [odb_inst [file dirname [partner_pin $iterm]]]
    set gate [[[$partner findITerm CLK] getNet] getFirstOutput]
    if {$gate ne "NULL" && [dict exists $leaf_gate_set [$gate getInst]]} {
        dict lappend by_gate [$gate getInst] [list $register $partner]
    }
    lappend captures [list $register $partner]
}

# The lowest and highest lead at SS, the lowest at FF, and the worst margin over the two
# aims.
proc pair_leads {pairs} {
    set low 1e9
    set high -1e9
    set fast_low 1e9
    foreach pair $pairs {
        lassign $pair capture read
        set lead [expr {[pin_arrival [clock_pin_of $read]] - [pin_arrival [clock_pin_of $capture]]}]
        set fast_lead [expr {[pin_arrival [clock_pin_of $read] arrival_min_rise] - [pin_arrival [clock_pin_of $capture] arrival_min_rise]}]
        set low [expr {min($low, $lead)}]
        set high [expr {max($high, $lead)}]
        set fast_low [expr {min($fast_low, $fast_lead)}]
    }
    list $low $high $fast_low [expr {min($low - $::handoff_lead, $fast_low - $::handoff_lead_fast)}]
}

proc gate_latest {gate} {
    set latest -1e9
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set latest [expr {max($latest, [pin_arrival [clock_pin_of [$iterm getInst]]])}]
        }
    }
    return $latest
}

# LAUNCH DELAY
# One buffer ahead of a leaf gate's clock input delays its registers by about 10 to 30 ps
# as its size falls. The sizes are tried from the strongest, and the first whose read
# registers lead by handoff_lead at SS and by handoff_lead_fast at FF stays; where none
# does, the one with the best margin that keeps the gate's registers within read_latest
# stays, and where none keeps them there, the gate takes no buffer. The tag pairs lead
# far less at FF than at SS, since their capture leaves sit behind long wires, which do
# not speed up with the cells (run r27, trial t34: 11.9 ps at SS, -3.5 ps at FF).
set delayed 0
dict for {gate pairs} $by_gate {
    set name [plain_name [$gate getName]]
    set suffix [string map {/ _} $name]
    lassign [pair_leads $pairs] low high fast_low margin
    if {$margin >= 0} {
        continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set buffer [odb_inst [insert_buffer -buffer_cell [lindex $launch_delay_cells 0] \
        -load_pins [list [get_pins $name/CLK]] \
        -buffer_name launch_delay_$suffix -net_name launch_delay_$suffix \
        -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]]]
    set best ""
    foreach cell $launch_delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        lassign [pair_leads $pairs] low high fast_low margin
        set latest [gate_latest $gate]
        if {$latest <= $read_latest && ($best eq "" || $margin > [lindex $best 1])} {
            set best [list $cell $margin $latest]
        }
        if {$margin >= 0 && $latest <= $read_latest} {
            break
        }
    }
    if {$best eq ""} {
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        [$gate findITerm CLK] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        [$gate findITerm CLK] connect $input_net
        estimate_parasitics -placement
        set cell none
    } else {
        set cell [lindex $best 0]
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        incr delayed
    }
    lassign [pair_leads $pairs] low high fast_low
    puts [format "readout launch: %-55s %2d read registers, delay %s, leads %.1f to %.1f ps, %.1f ps at FF, latest register %.1f ps" \
        $name [llength $pairs] $cell $low $high $fast_low [gate_latest $gate]]
}
puts "readout launch: $delayed leaf gates delayed"

# CAPTURE LEAVES
# clk_est leaf nets: nets that clock clk_est registers and reach the clk_est gate through
# buffers alone (reaches_root), each with its driver's place and the arrival at one of its
# registers.
set capture_insts [lmap entry $captures {lindex $entry 0}]
set est_leaves {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || $inst in $capture_insts} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $est_leaves $net] || ![reaches_root $net $est_root]} {
        continue
    }
    lassign [centre_of [[$net getFirstOutput] getInst]] x y
    dict set est_leaves $net [list [pin_arrival [clock_pin_of $inst]] $x $y [pin_arrival [clock_pin_of $inst] arrival_min_rise]]
}
puts "readout capture: [dict size $est_leaves] clk_est leaf nets"

set moved 0
foreach entry $captures {
    lassign $entry capture read
    set read_arrival [pin_arrival [clock_pin_of $read]]
    set read_fast [pin_arrival [clock_pin_of $read] arrival_min_rise]
    set lead [expr {$read_arrival - [pin_arrival [clock_pin_of $capture]]}]
    set fast_lead [expr {$read_fast - [pin_arrival [clock_pin_of $capture] arrival_min_rise]}]
    if {$lead >= $handoff_lead && $fast_lead >= $handoff_lead_fast} {
        continue
    }
    lassign [centre_of $capture] x y
    set best ""
    set best_distance $handoff_leaf_distance
    dict for {net leaf} $est_leaves {
        lassign $leaf arrival leaf_x leaf_y fast_arrival
        set leaf_lead [expr {$read_arrival - $arrival}]
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_lead >= $handoff_lead + 2.0 && $leaf_lead <= $handoff_window - 10.0
            && $read_fast - $fast_arrival >= $handoff_lead_fast + 2.0 && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "readout capture: %s leads by %.1f ps, %.1f ps at FF, and no clk_est leaf within %.0f um serves it" \
            [plain_name [$capture getName]] $lead $fast_lead $handoff_leaf_distance]
        continue
    }
    set iterm [$capture findITerm CLK]
    $iterm disconnect
    $iterm connect $best
    incr moved
}
estimate_parasitics -placement
puts "readout capture: $moved capture registers moved to another clk_est leaf"

lassign [pair_leads $captures] low high fast_low
set read_early [tcl::mathfunc::min {*}[register_arrivals $read_pattern]]
set read_late [tcl::mathfunc::max {*}[register_arrivals $read_pattern]]
set capture_early [tcl::mathfunc::min {*}[register_arrivals $capture_pattern]]
set capture_late [tcl::mathfunc::max {*}[register_arrivals $capture_pattern]]
puts [format "readout handoff: read %.1f to %.1f ps, capture %.1f to %.1f ps, leads %.1f to %.1f ps, %.1f ps at FF" \
    $read_early $read_late $capture_early $capture_late $low $high $fast_low]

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
report_timing_and_area
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
