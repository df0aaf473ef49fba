source [file join [file dirname [info script]] setup.tcl]

# CONGESTION AFTER PLACEMENT
# A global route of the placed design, kept out of the database, shows where the channels
# run short of tracks before the clock tree is built.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
