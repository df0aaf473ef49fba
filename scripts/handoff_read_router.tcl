# VIEWS
# One cell library gives the rows' site.
read_lef $::env(TECH_LEF)
read_lef [lindex $::env(CELL_LEFS) 0]
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)_top

set report [open $::env(REPORT) w]
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL" || ![$master isBlock]} {
    error "no block $::env(TOP) in $::env(BLOCK_LEF)"
}

# PINS
# Every signal pin has a shape, and the supplies lie on M9 alone.
set signal_pins 0
set pin_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        error "pin $name has no shape"
    }
    switch [$mterm getSigType] {
        POWER - GROUND {
            if {$layers ne "M9"} {
                error "supply pin $name lies on $layers, not on M9 alone"
            }
            puts $report "supply $name [$mterm getSigType] [llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes on M9"
        }
        default {
            incr signal_pins
            foreach layer $layers {
                dict incr pin_layers $layer
            }
        }
    }
}
foreach name {VDD VSS} {
    if {[$master findMTerm $name] eq "NULL"} {
        error "no supply pin $name"
    }
}
puts $report "signal pins $signal_pins, by layer: $pin_layers"

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
        error "no obstruction on $layer"
    }
}
puts $report "obstructions by layer: $obstructions"

# PLACEMENT AND ROUTE TO THE PINS
# The block sits in a top with a 20 um margin, and every port of the top is routed to the
# block's pin of the same name, which shows each pin reachable past the obstructions.
set margin 20
set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(REPORT).drc -droute_end_iter 10
set violations [llength [regexp -all -inline {violation type} [read [set drc [open $::env(REPORT).drc]]]]]
close $drc
puts $report "routed [llength [[ord::get_db_block] getNets]] nets from the top's ports to the block's pins, $violations violations"
close $report
if {$violations} {
    error "$violations routing violations at the block's pins"
}
