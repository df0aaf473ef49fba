source [file join [file dirname [info script]] setup.tcl]

# TIMING AFTER PLACEMENT
# Clocks are ideal until the tree is built.
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "mode [file rootname [file tail $::env(SDC_FILE)]]"
puts $report "wns [format %.1f [sta::worst_slack -max]]"
puts $report "tns [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns [format %.1f [sta::worst_slack -min]]"
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $::env(REPORT)

# CONSTRAINT CHECK
# Every endpoint is constrained and every input has a delay or an exception.
with_output_to_variable setup_findings { check_setup -verbose }
set report [open $::env(REPORT) a]
puts $report $setup_findings
close $report
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "the constraints leave paths untimed"
}
