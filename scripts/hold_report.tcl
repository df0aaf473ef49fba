set output [lindex $argv end]
set inputs [lrange $argv 0 end-1]
set classes {scan sram port crossing functional none}

# SCENARIO TABLES
# Each input holds one line a hold cell: cell, class, need in ps or "untimed", endpoint.
# Its name ends in MODE_CORNER.txt.
set scenarios {}
foreach file $inputs {
    if {![file exists $file]} {
        error "no hold table $file"
    }
    set scenario [string map {_ /} [file rootname [file tail $file]]]
    lappend scenarios $scenario
    set channel [open $file]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4 || [lindex $line 1] ni $classes
            || ([lindex $line 2] ne "untimed" && ![string is double -strict [lindex $line 2]])} {
            error "unreadable line in $file: $line"
        }
        lassign $line cell class need endpoint
        dict set needs $cell $scenario $need
        if {$scenario eq [lindex $scenarios 0]} {
            dict set class_of $cell $class
            dict set endpoint_of $cell $endpoint
        } elseif {![dict exists $class_of $cell]} {
            error "hold cell $cell is in $file only"
        }
        incr count
    }
    close $channel
    if {$count != [dict size $class_of]} {
        error "$file has $count hold cells, [lindex $inputs 0] has [dict size $class_of]"
    }
}

# COUNTS
# A cell counts for the mode and corner where its chain is needed most. Where no mode and
# corner would fail without the chain, it counts as margin.
set columns [concat $scenarios margin untimed]
foreach class $classes {
    foreach column [concat $columns cells] {
        dict set table $class $column 0
    }
    dict set endpoints $class {}
}
dict for {cell class} $class_of {
    set best ""
    set most -1e9
    foreach scenario $scenarios {
        set need [dict get $needs $cell $scenario]
        if {$need ne "untimed" && $need > $most} {
            set most $need
            set best $scenario
        }
    }
    if {$best eq ""} {
        set column untimed
    } elseif {$most <= 0} {
        set column margin
    } else {
        set column $best
    }
    dict set table $class $column [expr {[dict get $table $class $column] + 1}]
    dict set table $class cells [expr {[dict get $table $class cells] + 1}]
    dict lappend endpoints $class [dict get $endpoint_of $cell]
}

# REPORT
set report [open $output w]
puts $report "Hold cells by the class of the endpoint they serve, and by the mode and corner whose"
puts $report "hold check needs their chain most (chain delay above the endpoint's hold slack)."
puts $report ""
set format "%-11s %7s %9s [join [lrepeat [llength $columns] %9s]]"
puts $report [format $format class cells endpoints {*}$columns]
set totals {}
foreach class $classes {
    set row [list $class [dict get $table $class cells] [llength [lsort -unique [dict get $endpoints $class]]]]
    foreach column $columns {
        lappend row [dict get $table $class $column]
        dict incr totals $column [dict get $table $class $column]
    }
    puts $report [format $format {*}$row]
}
set row [list total [dict size $class_of] ""]
foreach column $columns {
    lappend row [dict get $totals $column]
}
puts $report [format $format {*}$row]
close $report
puts "hold classes: [dict size $class_of] hold cells over [llength $scenarios] modes and corners"
