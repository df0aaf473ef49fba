set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(OUTPUT)_drc.rpt -droute_end_iter $route_iterations

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# TIMING ON EXTRACTED WIRES
extract_for_timing $::env(OUTPUT).spef
report_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
