# BLOCK MODEL AND SMALL TOP
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes $::env(TOP)_top

# CLOCK PINS
# The model marks the two clock ports of the block as clocks.
set text [read [set channel [open $::env(BLOCK_LIB)]]]
close $channel
foreach clock {clk_dsp fe_clk} {
    set pattern [format {pin\s*\(\s*"?%s"?\s*\)\s*\{[^\}]*clock\s*:\s*true} $clock]
    if {![regexp $pattern $text]} {
        error "$clock is no clock pin in $::env(BLOCK_LIB)"
    }
}

# TOP CONSTRAINTS
# Both clocks at the block's periods, and every other port timed against clk_dsp at zero
# delay, so that each arc of the model is used.
create_clock -name clk_dsp -period 976.5625 [get_ports clk_dsp]
create_clock -name fe_clk -period 9765.625 [get_ports fe_clk]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(clk_dsp|fe_clk)$}]
set_input_delay 0 -clock clk_dsp [get_ports $data_inputs]
set_output_delay 0 -clock clk_dsp [all_outputs]

# ARCS
# Every output has a path from a clock, and every data input a check, but for the two scan
# controls, which the functional model holds at 0 by case analysis.
set held {scan_en scan_mode}
set data_inputs [lsearch -all -inline -not -regexp $data_inputs "^([join $held |])\$"]
set missing {}
foreach port [all_outputs] {
    if {![llength [find_timing_paths -to $port -path_delay max]]} {
        lappend missing [get_name $port]
    }
}
foreach name $data_inputs {
    if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
        lappend missing $name
    }
}
set report [open $::env(REPORT) w]
puts $report "model $::env(CORNER): [llength [all_outputs]] outputs and [llength $data_inputs] data inputs timed,\
    [llength $missing] without an arc, $held held at 0"
close $report
if {[llength $missing]} {
    error "ports of the $::env(CORNER) model without an arc: [lrange $missing 0 9]"
}
