set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set insertion_limits {clk_dsp 350 clk_est 420 clk_ctl 420}
set skew_limit 80

# REGISTER CLOCK ARRIVALS
# Every register counts, the divider registers too. Clock gates are no registers here.
# Arrivals are taken at the late derate at every pin, so the derate adds nothing to skew.
# The divided clocks rise with clk_dsp at time 0, so each arrival is the insertion delay
# from the clk_dsp port.
set block [ord::get_db_block]
set sources [clock_sources]
set arrivals {}
set unreadable {}
set spares 0
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} {
        continue
    }
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    set name [plain_name [$inst getName]]
    set domain [clock_domain [$inst findITerm CLK] $sources]
    set arrival ""
    catch {set arrival [get_property [get_pins $name/CLK] arrival_max_rise]}
    if {$domain eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreadable $name
        continue
    }
    dict lappend arrivals $domain [list $arrival $name]
}

# REPORT
set report [open $::env(REPORT) w]
set failures 0
proc result {ok text} {
    global report failures
    if {!$ok} {
        incr failures
    }
    puts $report "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

puts $report "corner $::env(CORNER)"
if {$spares} {
    puts $report "NOTE $spares spare flops left out"
}
result [expr {![llength $unreadable]}] \
    "[llength $unreadable] registers without a clock arrival [lrange $unreadable 0 4]"
foreach domain {clk_dsp clk_est clk_ctl fe_clk} {
    if {![dict exists $arrivals $domain]} {
        result 0 "$domain has no registers"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
    lassign [lindex $sorted 0] earliest earliest_name
    lassign [lindex $sorted end] latest latest_name
    set count [llength $sorted]
    if {[dict exists $insertion_limits $domain]} {
        set limit [dict get $insertion_limits $domain]
        result [expr {$latest <= $limit}] [format "insertion %-7s %6.1f ps (limit %d) at %s" \
            $domain $latest $limit $latest_name]
    } else {
        puts $report [format "NOTE insertion %-7s %6.1f ps (no limit) at %s" $domain $latest $latest_name]
    }
    result [expr {$latest - $earliest <= $skew_limit}] [format \
        "skew %-7s %6.1f ps (limit %d) over %d registers, %.1f at %s to %.1f at %s" \
        $domain [expr {$latest - $earliest}] $skew_limit $count $earliest $earliest_name \
        $latest $latest_name]
}
puts $report "clock_tree $::env(CORNER): $failures failed"
close $report
if {$failures} {
    error "clock_tree $::env(CORNER): $failures failed"
}
