# CELL LIBRARIES AND NETLIST
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design -no_black_boxes $::env(TOP)

# INSTANCES
# Every instance but fill and taps has a Liberty cell.
set counts [open $::env(COUNTS)]
set expected [dict get [read $counts] logic]
close $counts
set found 0
set unknown {}
foreach inst [get_cells *] {
    incr found
    if {[get_property $inst liberty_cell] eq ""} {
        lappend unknown [get_full_name $inst]
    }
}
set report [open $::env(REPORT) w]
puts $report "netlist: $found instances linked to Liberty, $expected in the final database less physical cells"
close $report
if {[llength $unknown]} {
    error "[llength $unknown] instances without a Liberty cell, such as [lrange $unknown 0 4]"
}
if {$found != $expected} {
    error "netlist holds $found instances, the final database $expected"
}
