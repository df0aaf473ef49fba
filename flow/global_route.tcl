set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $::env(OUTPUT)_congestion.rpt

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The technology LEF of the kit states no antenna rules, so the check is expected to
# find nothing. It runs to show that.
check_antennas

# REPORT AND SAVE
report_timing_and_area
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
