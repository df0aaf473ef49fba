# CELL LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design -no_black_boxes $::env(TOP)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# CONSTRAINT CHECK
# Every endpoint is constrained, every input and output has a delay, and no clock or loop
# is left open.
with_output_to_variable findings { check_setup -verbose }

# The spare flops of a metal ECO have their clock pins on a tie net, so a finding that
# lists only their clock pins is expected and left out.
set spares 0
foreach block [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $findings] {
    set pins [lrange [split $block \n] 1 end]
    if {[llength $pins] && [llength [lsearch -all -not -glob $pins "  spare_*/CLK"]] == 0} {
        incr spares [llength $pins]
        set findings [string map [list $block ""] $findings]
    }
}

set report [open $::env(REPORT) w]
puts $report "sdc $::env(MODE) $::env(CORNER): [llength [all_clocks]] clocks, [llength [all_registers]] registers, $spares spare flops unclocked"
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts $report "sdc $::env(MODE) $::env(CORNER): [string trim $setup], [string trim $hold]"
close $report
if {[string trim $findings] ne ""} {
    puts $findings
    error "the constraints of $::env(MODE) leave paths or ports untimed"
}
