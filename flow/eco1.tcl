set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics [file rootname $::env(INPUT_DB)].spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
set step $::env(ECO_STEP)

# Every cell of the start database, so that new ones can be told apart.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Nets that this step rewires, and the cells that it adds.
set touched_nets {}
set added {}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] $net
    }
}

# The net that an old driver reaches in the layout. Of the listed drivers with the same
# values (a net and its buffered copies, say), the one nearest the changed registers is
# taken, so that the patch does not reach across the block for a far copy.
proc old_net {references} {
    set best NULL
    set best_distance 1e12
    foreach reference $references {
        if {[lindex $reference 0] eq "port"} {
            set bterm [$::block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                continue
            }
            lassign [$bterm getFirstPinLocation] found x y
            set net [$bterm getNet]
        } else {
            lassign $reference kind name pin
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set net [[$inst findITerm $pin] getNet]
        }
        if {$net eq "NULL"} {
            continue
        }
        set distance [expr {abs($x - [lindex $::patch_center 0]) + abs($y - [lindex $::patch_center 1])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no driver of [lindex $references 0] stands in the layout"
    }
    return $best
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc add_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $inst
    return $inst
}

# A pin's net from the patch: an old net, a new net, or an old net through an inverter
# that is added once for all its loads.
set inverter_cell INVx2_ASAP7_75t_R
proc patch_net {token} {
    switch [lindex $token 0] {
        old {
            return [old_net [lindex $token 1]]
        }
        new {
            return [new_net [lindex $token 1]]
        }
        inverted {
            set name [lindex $token 1]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [new_net $name]
                set inverter [add_cell ${name}_inverter $::inverter_cell]
                set source [old_net [lindex $token 2]]
                [$inverter findITerm A] connect $source
                [$inverter findITerm Y] connect $net
                touch $source
            }
            return $net
        }
    }
    error "eco1: unknown patch token $token"
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    set marked [expr {[$net isDoNotTouch]}]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $marked
    touch $net
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the drivers of its inputs and the loads of its
# outputs, new cells included once they have a place, and is then legalized with every
# other cell locked. Only new cells move.
proc place_added {} {
    set is_added {}
    foreach inst $::added {
        dict set is_added $inst 1
    }
    set placed {}
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $::added {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$iterm isInputSignal] != [$other isOutputSignal]} {
                        continue
                    }
                    if {[dict exists $is_added $neighbour] && ![dict exists $placed $neighbour]} {
                        continue
                    }
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {$found} {
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                dict set placed $inst 1
            }
        }
    }
    foreach inst $::added {
        if {![dict exists $placed $inst]} {
            error "eco1: [$inst getName] has no placed neighbour"
        }
        $inst setPlacementStatus PLACED
    }

    set locked {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {![dict exists $is_added $inst] && $status ni {LOCKED FIXED COVER}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach entry $locked {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}

# REPAIR OF NEW CELLS ONLY
# Every cell and net of the start database is held, and every start cell locked in
# place, while repair runs, so that only the patch's cells and nets are sized, buffered
# or moved. Marks that the start database carried (handoff nets) stay.
proc hold_start {} {
    set ::released {}
    set ::unlocked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            continue
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::released $inst
        }
        set status [$inst getPlacementStatus]
        if {$status ni {LOCKED FIXED COVER}} {
            $inst setPlacementStatus LOCKED
            lappend ::unlocked [list $inst $status]
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $::touched_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::released $net
        }
    }
}

proc release_start {} {
    foreach object $::released {
        $object setDoNotTouch 0
    }
    foreach entry $::unlocked {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    set ::released {}
    set ::unlocked {}
}

# New cells of this step, after repair has added its own.
proc new_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne [[$inst getMaster] getName]} {
            lappend cells $inst
        }
    }
    return $cells
}

if {$step eq "patch"} {
    source $::env(PATCH_TCL)

    # the mean place of the changed registers
    set sum_x 0
    set sum_y 0
    foreach end $eco_ends {
        lassign [[$block findInst [lindex $end 0]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set patch_center [list [expr {$sum_x / [llength $eco_ends]}] [expr {$sum_y / [llength $eco_ends]}]]

    # NEW GATES
    foreach gate $eco_gates {
        lassign $gate name master_name pins
        set inst [add_cell $name $master_name]
        foreach pin_token $pins {
            lassign $pin_token pin token
            connect_pin $inst $pin [patch_net $token]
        }
    }

    # CHANGED REGISTER INPUTS
    # The net that fed each changed input is kept for the sweep below.
    set old_end_nets {}
    foreach end $eco_ends {
        lassign $end name pin token
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco1: register $name is not in the layout"
        }
        lappend old_end_nets [[[$inst findITerm $pin] getNet] getName]
        connect_pin $inst $pin [patch_net $token]
    }

    # SWEEP
    # A cell whose outputs no longer reach a load or a port goes, and so may the cells
    # that fed it. Registers, macros, clock gates and tie cells stay.
    set removed {}
    set work $old_end_nets
    while {[llength $work]} {
        set net [$block findNet [lindex $work 0]]
        set work [lrange $work 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            if {!$loads && $driver eq "NULL"} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [regexp {^(TIE|ICG|SDF|DFF)} [$master getName]]} {
            continue
        }
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} {
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        if {[dict exists $start_cells [$driver getName]]} {
            lappend removed [$driver getName]
        }
        dict unset touched_nets [$net getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        foreach input $inputs {
            touch [$block findNet $input]
            lappend work $input
        }
    }
    set removed_file [open $::env(OUTPUT)_removed.txt w]
    puts $removed_file [join [lsort $removed] \n]
    close $removed_file
    puts "eco1: [llength $added] cells added, [llength $removed] cells of the start database swept"
}

if {$step eq "hold"} {
    # HOLD AT THE ECO'S ENDS
    # Only this corner's Liberty is loaded, as sign-off times hold. Every register input
    # that the patch rewired takes delay buffers at its pin, a round at a time, until it
    # holds the ECO's hold margin.
    set ends_file [open $::env(ENDS_FILE)]
    set ends [split [string trim [read $ends_file]] \n]
    close $ends_file
    set padded 0
    for {set round 0} {$round < 4} {incr round} {
        set short 0
        foreach end $ends {
            set pin [get_pins [string map {[ \\[ ] \\]} $end]]
            set slack [get_property $pin slack_min]
            if {$slack >= $eco_hold_margin} {
                continue
            }
            if {[get_property $pin slack_max] < $eco_setup_margin + 50.0} {
                puts "eco1: $end is $slack ps short of hold but has no setup slack to give"
                continue
            }
            set name eco1_hold_${::env(ECO_MODE)}_${round}_$short
            insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] -buffer_name $name -net_name $name
            set inst [$block findInst $name]
            lappend added $inst
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            incr short
        }
        incr padded $short
        if {!$short} {
            break
        }
    }
    puts "eco1: $padded delay buffers at ECO ends short of hold"
}

# LEGALIZE, REPAIR AND ROUTE
remove_fillers
if {[llength $added]} {
    place_added
}
if {$step eq "patch"} {
    estimate_parasitics -placement
    hold_start
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
    release_start
    set added [new_cells]
    place_added
}
proc route_touched {} {
    global route_bottom_layer route_top_layer route_iterations
    foreach inst [new_cells] {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    global_route -start_incremental
    dict for {name net} $::touched_nets {
        if {[$::block findNet $name] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $::env(OUTPUT)_drc.rpt -droute_end_iter $route_iterations
}

route_touched

# DESIGN RULES ON THE ROUTES
# Repair on the placement's estimate left four pins of the patch's nets over the slew
# limit once routed (run r29, trial t3), so the patch's nets are repaired once more on extracted
# routes, and any cell that this adds is placed and routed in turn.
if {$step eq "patch"} {
    set before [llength [new_cells]]
    extract_for_timing $::env(OUTPUT)_routed.spef
    hold_start
    repair_design
    release_start
    set added [new_cells]
    if {[llength $added] > $before} {
        place_added
        route_touched
    }
    puts "eco1: [expr {[llength $added] - $before}] cells added by repair on the routes"
}
puts "eco1: [llength [new_cells]] cells added or resized in this step"
puts "eco1: [dict size $touched_nets] nets routed again"

# ENDS FOR THE HOLD STEPS
# The register inputs that the patch rewired.
if {$step eq "patch"} {
    set ends_file [open $::env(OUTPUT)_ends.txt w]
    foreach end $eco_ends {
        puts $ends_file "[lindex $end 0]/[lindex $end 1]"
    }
    close $ends_file
}

fill_save_and_extract $::env(OUTPUT)
report_timing_and_area
