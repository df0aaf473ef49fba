# The slew at every macro's clock pin, at the corner whose Liberty is loaded, with the
# final parasitics. The sign-off command's clock check measures register clock pins
# only, so this reports the macro clock pins beside it. It gives figures, no verdict.
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"
set count 0
set worst 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
        error "no slew at $name/clk"
    }
    puts $report [format "%-48s clk slew %6.1f ps" $name $slew]
    set worst [expr {max($worst, $slew)}]
    incr count
}
if {$count == 0} {
    error "no macro in the database"
}
puts $report [format "macro_clock_slew %s: %d macro clock pins, worst %.1f ps" $::env(CORNER) $count $worst]
close $report
