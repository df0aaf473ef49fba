lassign $argv slow_file fast_file output
set arrival_limit 80

# REGISTER PAIRS OF ONE CORNER
# Each line holds the clocks, then the launch and capture clock pins with their arrivals.
proc read_pairs {file} {
    if {![file exists $file]} {
        error "no register pair listing $file"
    }
    set pairs {}
    set end ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^end (\d+) register pairs$} $line -> end]} {
            break
        }
        if {[llength $line] != 6} {
            error "unreadable line in $file: $line"
        }
        lassign $line launch_clock capture_clock launch launch_arrival capture capture_arrival
        foreach arrival [list $launch_arrival $capture_arrival] {
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "no clock arrival in $file: $line"
            }
        }
        dict set pairs [list $launch $capture] [list $launch_clock $capture_clock $launch_arrival $capture_arrival]
    }
    close $channel
    if {$end eq "" || $end != [dict size $pairs]} {
        error "$file is cut short: [dict size $pairs] pairs read, end line '$end'"
    }
    if {![dict size $pairs]} {
        error "no crossing register pairs in $file"
    }
    return $pairs
}
set slow [read_pairs $slow_file]
set fast [read_pairs $fast_file]
if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    error "the register pairs at SS and FF differ"
}

# DIFFERENCES
# Capture arrival less launch arrival at each corner, and the larger of the two magnitudes.
set rows {}
set clock_pairs {}
dict for {key slow_row} $slow {
    lassign $slow_row launch_clock capture_clock slow_launch slow_capture
    lassign [dict get $fast $key] - - fast_launch fast_capture
    set slow_difference [expr {$slow_capture - $slow_launch}]
    set fast_difference [expr {$fast_capture - $fast_launch}]
    set worst [expr {max(abs($slow_difference), abs($fast_difference))}]
    lappend rows [list $worst $launch_clock $capture_clock {*}$key $slow_launch $slow_capture \
        $slow_difference $fast_launch $fast_capture $fast_difference]

    set clock_pair "$launch_clock $capture_clock"
    if {![dict exists $clock_pairs $clock_pair]} {
        dict set clock_pairs $clock_pair {0 0.0 0.0 0}
    }
    lassign [dict get $clock_pairs $clock_pair] count slow_worst fast_worst over
    dict set clock_pairs $clock_pair [list [incr count] [expr {max($slow_worst, abs($slow_difference))}] \
        [expr {max($fast_worst, abs($fast_difference))}] [expr {$over + ($worst > $arrival_limit)}]]
}
set rows [lsort -real -decreasing -index 0 [lsort -index 3 $rows]]

# REPORT
set report [open $output w]
puts $report "Clock arrivals at the register pairs that cross among clk_dsp, clk_est and clk_ctl"
puts $report ""
puts $report "Arrivals are the late clock arrivals at the clock pins, in ps, from extracted parasitics,"
puts $report "one corner a session. The difference is capture less launch. The plan's limit is $arrival_limit ps."
puts $report ""
puts $report [format "%-8s %-8s %7s %12s %12s %10s" launch capture pairs "SS worst" "FF worst" "over $arrival_limit"]
set total 0
set total_over 0
foreach clock_pair [lsort [dict keys $clock_pairs]] {
    lassign [dict get $clock_pairs $clock_pair] count slow_worst fast_worst over
    puts $report [format "%-8s %-8s %7d %12.1f %12.1f %10d" {*}$clock_pair $count $slow_worst $fast_worst $over]
    incr total $count
    incr total_over $over
}
puts $report [format "%-17s %7d %36d" total $total $total_over]
puts $report ""
puts $report "Register pairs, worst first"
puts $report [format "%-8s %-8s %8s %8s %8s %8s %8s %8s  %s" launch capture "SS lau" "SS cap" "SS diff" \
    "FF lau" "FF cap" "FF diff" "launch clock pin -> capture clock pin"]
foreach row $rows {
    lassign $row worst launch_clock capture_clock launch capture \
        slow_launch slow_capture slow_difference fast_launch fast_capture fast_difference
    puts $report [format "%-8s %-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s -> %s" $launch_clock $capture_clock \
        $slow_launch $slow_capture $slow_difference $fast_launch $fast_capture $fast_difference $launch $capture]
}
close $report
puts "crossing report: $total register pairs in [dict size $clock_pairs] clock pairs, $total_over over $arrival_limit ps"
