# VOLTAGE MAPS OF ONE SUPPLY NET
# Replays the drop analysis that a sign-off run wrote for one net (its ir/NET.tcl) in a
# viewer session, and dumps the drop on each layer in 2 um squares as CSV.
source $::env(IR_SCRIPT)

foreach layer $::env(LAYERS) {
    gui::set_heatmap IRDrop Net $::so::net
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop [file join $::env(MAPS) $::so::net.$layer.csv]
}
exit
