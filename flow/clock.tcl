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

# CLOCK TREES
# One build from the clk_dsp port. The divided clocks leave their clock gates on the
# clk_dsp tree, and the builder balances the gated branches against the root's own, so all
# three trees end at one insertion delay.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
estimate_parasitics -placement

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
proc on_open_tree {net port_net} {
    set path {}
    set open 0
    while {1} {
        if {$net eq $port_net} {
            set open 1
            break
        }
        if {[info exists ::open_tree($net)]} {
            set open $::open_tree($net)
            break
        }
        lappend path $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach visited $path {
        set ::open_tree($visited) $open
    }
    return $open
}

set port_net [[$block findBTerm clk_dsp] getNet]
set candidates {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || $inst in $divider_registers
        || ![on_open_tree [[$inst findITerm CLK] getNet] $port_net]} {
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
report_timing_and_area
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
