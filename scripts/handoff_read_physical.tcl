# CELLS AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(PHYSICAL_NETLIST)
link_design $::env(TOP)

# INSTANCES
# The netlist holds every instance of the final database, fill and taps included.
set counts [open $::env(COUNTS)]
set expected [dict get [read $counts] physical]
close $counts
set found [llength [[ord::get_db_block] getInsts]]
set report [open $::env(REPORT) w]
puts $report "physical netlist: $found instances linked to LEF, $expected in the final database"
close $report
if {$found != $expected} {
    error "physical netlist holds $found instances, the final database $expected"
}
