set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(OUTPUT)_drc.rpt -droute_end_iter $route_iterations

# FILL, SAVE AND TIMING ON EXTRACTED WIRES
fill_save_and_extract $::env(OUTPUT)
report_timing_and_area
