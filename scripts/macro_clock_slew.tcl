# The slew at every macro's clock pin, at the corner whose Liberty is loaded, with the
# final parasitics. The sign-off command's clock check measures register clock pins
# only. The plan holds the macro clock pins to the same 60 ps at TT, and SLEW_LIMIT sets
# that verdict at the corner that carries it; the other corners give figures.
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set limit ""
if {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne ""} {
    set limit $::env(SLEW_LIMIT)
}
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"
set count 0
set failures 0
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
    if {$limit eq ""} {
        set verdict NOTE
    } elseif {$slew <= $limit} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failures
    }
    puts $report [format "%-4s %-48s clk slew %6.1f ps" $verdict $name $slew]
    set worst [expr {max($worst, $slew)}]
    incr count
}
if {$count == 0} {
    error "no macro in the database"
}
set bound [expr {$limit eq "" ? "no limit" : "limit $limit ps"}]
puts $report [format "macro_clock_slew %s: %d macro clock pins, worst %.1f ps (%s), %d failed" \
    $::env(CORNER) $count $worst $bound $failures]
close $report
if {$failures} {
    error "macro_clock_slew $::env(CORNER): $failures of $count over $limit ps"
}
