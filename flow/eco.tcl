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

# HANDOFF DRIVERS
# A handoff net takes no buffer, so where its extracted slew nears the limit the read
# register that drives it takes the strongest drive. Only long nets need it, and their
# wire keeps hold at the capture register.
set handoff_slew_limit 280.0
set stronger 0
foreach net [$block getNets] {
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

# Case analysis holds scan_mode in both modes, so no repair has looked at the nets behind
# it. They are freed for one design repair in the shift pass, which mends their slew.
set mode [file rootname [file tail $::env(SDC_FILE)]]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
    repair_design
    set_case_analysis 1 [get_ports scan_mode]
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
}

# Hold is repaired in each mode. The shift pass mends the paths that only shift times,
# such as a reset port into its synchronizer.
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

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
