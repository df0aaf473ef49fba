# Routes an ECO's nets again: the wires of the given nets are taken off, global routing
# fills in every net without a route, and detailed routing mends what changed.
proc route_again {nets} {
    global route_bottom_layer route_top_layer route_iterations
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $::env(OUTPUT)_drc.rpt -droute_end_iter $route_iterations
}
