set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING OF THE ROUTED DESIGN
read_parasitics [file rootname $::env(INPUT_DB)].spef
report_corners
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only the cells that repair adds or resizes move. The rest are locked while the new
# cells are legalized, and their wires stay.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# PASSES
# The first two passes load both corners: shift mode, then func mode with setup repair.
# Two more passes, shift then func, load the fast corner alone, as sign-off times it, and
# repair hold only: with both corners loaded, the port budgets at the fast corner count
# from the slow corner's clock arrival, which left the ports' hold at FF short of the
# margin at sign-off while these passes saw it met (run r18). The last pass is func, and
# sign-off times both modes on its routes.
set hold_only [expr {![llength $corner_names]}]
set mode [file rootname [file tail $::env(SDC_FILE)]]

# HANDOFF DRIVERS
# A handoff net takes no buffer, so where its extracted slew nears the limit the read
# register that drives it takes the strongest drive. Only long nets need it, and their
# wire keeps hold at the capture register.
set handoff_slew_limit 280.0
set stronger 0
foreach net [expr {$hold_only ? {} : [$block getNets]}] {
    if {![$net isDoNotTouch] || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    set register [$driver getInst]
    set master_name [[$register getMaster] getName]
    if {![string match SDFH* $master_name]} {
        continue
    }
    set pin [get_pins [string map {\\/ /} "[$register getName]/[[$driver getMTerm] getName]"]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $handoff_slew_limit} {
        $register swapMaster [[ord::get_db] findMaster [regsub {^SDFHx[123]_} $master_name SDFHx4_]]
        incr stronger
    }
}
puts "eco: $stronger handoff read registers take the strongest drive"

# MACRO CLOCK TRIM
# A macro's advance over its earliest driving register moved by up to 17 ps between the
# tree's placement estimate and the extracted routes (run r27). In the func pass with
# both corners loaded, the buffer that drives each macro clock pin takes the size that
# brings the extracted advance at SS nearest 35 ps, a size within 30 to 40 ps first. Only
# BUFx6f and up are tried, and none that takes the pin over 65 ps at SS: a BUFx4 chosen
# on the old routes came out at 94 ps at TT once its cell was placed and routed again
# (run r27, trial t44). The tap buffer of a short branch keeps small input pins.
proc macro_advance {macro registers} {
    set earliest 1e9
    foreach register $registers {
        set pin [string map {\\/ /} [$register getName]]/CLK
        set earliest [expr {min($earliest, [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise])}]
    }
    expr {$earliest - [get_property [get_pins [string map {\\/ /} [$macro getName]]/clk] arrival_max_rise]}
}

set macro_trim_sizes {
    clock_pin_buffer_* {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    clock_tap_buffer_* {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
}
# SS slew well inside the 60 ps at TT (0.73 of the SS figure in run r27)
set macro_trim_slew 65.0
set trimmed 0
foreach macro [expr {$mode eq "func" && !$hold_only ? [$block getInsts] : {}}] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set driver [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
    set sizes {}
    dict for {pattern cells} $macro_trim_sizes {
        if {[string match $pattern [$driver getName]]} {
            set sizes $cells
        }
    }
    if {![llength $sizes]} {
        error "eco: macro [$macro getName] has no branch buffer at its clock pin"
    }
    set registers [driving_registers $macro]
    set original [[$driver getMaster] getName]
    set best {}
    foreach cell [lsort -unique [concat $original $sizes]] {
        $driver swapMaster [[ord::get_db] findMaster $cell]
        set advance [macro_advance $macro $registers]
        set miss [expr {100.0 * max(0.0, 30.0 - $advance, $advance - 40.0) + abs($advance - 35.0)}]
        set slew [get_property [get_pins [string map {\\/ /} [$macro getName]]/clk] slew_max]
        if {$slew > $macro_trim_slew && $cell ne $original} {
            continue
        }
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $cell $advance]
        }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $original} {
        incr trimmed
    }
    puts [format "eco: macro %-45s advance %6.1f ps with %s, was %s" [string map {\\/ /} [$macro getName]] \
        [lindex $best 2] [lindex $best 1] $original]
}
puts "eco: $trimmed macro clock buffers resized"

# Case analysis holds scan_mode in both modes, so no repair has looked at the nets behind
# it. They are freed for one design repair in the shift pass, which mends their slew.
if {$hold_only} {
    puts "eco: hold only, at the fast corner alone"
} elseif {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
    repair_design
    set_case_analysis 1 [get_ports scan_mode]
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
}

# Hold is repaired in each mode. The shift pass mends the paths that only shift times,
# such as a reset port into its synchronizer.
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# HOLD ENDS LEFT SHORT
# Repair can leave a few ends short of the margin, such as packet inputs behind their
# port buffers (run r18). Each such end takes a delay buffer at its pin, a round at a
# time, while its setup slack keeps the setup margin and more. An end behind an input
# port keeps a wider margin, since sign-off's extraction read ds_in ports 7 to 10 ps
# tighter at FF than this one (run r18).
proc hold_short_ends {} {
    global eco_hold_margin eco_port_hold_margin
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_port_hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set margin [expr {[get_property $start is_port] ? $eco_port_hold_margin : $eco_hold_margin}]
        set end [get_property $path endpoint]
        if {[get_property $path slack] < $margin && ![get_property $end is_port]} {
            lappend ends $end
        }
    }
    return $ends
}
set mended 0
for {set round 0} {$round < 3} {incr round} {
    set padded 0
    foreach end [hold_short_ends] {
        if {[get_property $end slack_max] < $eco_setup_margin + 50.0} {
            continue
        }
        # A handoff net takes no cell: the repair refuses it, and the end stays as it is.
        if {[catch {insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $end] \
                        -buffer_name eco_hold_${round}_$padded -net_name eco_hold_${round}_$padded} \
                 message]} {
            if {![string match *RSZ-3017* $message]} {
                error $message
            }
            continue
        }
        incr padded
    }
    incr mended $padded
    if {!$padded} {
        break
    }
}
puts "eco: $mended delay buffers at hold ends left short"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        $inst setPlacementStatus PLACED
    }
}

# ROUTES OF THE CHANGED NETS
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
global_route -start_incremental
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(OUTPUT)_drc.rpt -droute_end_iter $route_iterations
puts "eco: [dict size $touched] nets routed again"

# FILL, SAVE AND TIMING ON EXTRACTED WIRES
fill_save_and_extract $::env(OUTPUT)
report_timing_and_area
