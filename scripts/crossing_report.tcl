lassign $argv slow_file fast_file output
set arrival_limit 80

# CORNER TABLES
proc read_corner {file} {
    if {![file exists $file]} {
        error "no crossing table $file"
    }
    set rows {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 8 || [lindex $line 0] ni {PASS FAIL}} {
            error "unreadable line in $file: $line"
        }
        lassign $line verdict launch_clock capture_clock launch capture pairs low high
        dict set rows [list $launch_clock $capture_clock $launch $capture] [list $pairs $low $high]
    }
    close $channel
    if {![dict size $rows]} {
        error "no crossings in $file"
    }
    return $rows
}
set slow [read_corner $slow_file]
set fast [read_corner $fast_file]

# MERGED REPORT
# The arrival difference is the capture register's clock arrival less the launch
# register's, at the late derate, over every register pair of the crossing.
set report [open $output w]
puts $report "Crossing arrivals among clk_dsp, clk_est and clk_ctl, limit $arrival_limit ps at SS and FF"
puts $report ""
puts $report [format "%-4s  %-7s  %-7s  %5s  %15s  %15s  %s" verdict launch capture pairs \
    "SS min..max ps" "FF min..max ps" "launch registers -> capture registers"]
set failures 0
foreach key [lsort -index 2 [lsort -index 3 [lsort -unique [concat [dict keys $slow] [dict keys $fast]]]]] {
    lassign $key launch_clock capture_clock launch capture
    set ok 1
    set ranges {}
    set pairs 0
    foreach table [list $slow $fast] {
        if {![dict exists $table $key]} {
            set ok 0
            lappend ranges "missing"
            continue
        }
        lassign [dict get $table $key] pairs low high
        if {max(abs($low), abs($high)) > $arrival_limit} {
            set ok 0
        }
        lappend ranges [format "%.1f..%.1f" $low $high]
    }
    if {!$ok} {
        incr failures
    }
    puts $report [format "%-4s  %-7s  %-7s  %5d  %15s  %15s  %s -> %s" [expr {$ok ? "PASS" : "FAIL"}] \
        $launch_clock $capture_clock $pairs {*}$ranges $launch $capture]
}
puts $report ""
puts $report "crossing arrivals: [dict size $slow] crossings at SS, [dict size $fast] at FF, $failures failed"
close $report
puts "crossing arrivals: [dict size $slow] crossings at SS, [dict size $fast] at FF, $failures failed"
exit [expr {$failures ? 1 : 0}]
