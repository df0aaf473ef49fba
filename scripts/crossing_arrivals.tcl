set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set related {clk_dsp clk_est clk_ctl}
set arrival_limit 80

# SEQUENTIAL CELLS
# Registers and macros launch and capture. A clock gate captures at its enable, so an
# enable from another domain is a crossing too.
set block [ord::get_db_block]
set sources [clock_sources]
set clock_pin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set clock_pin $inst clk
    } elseif {[is_register $master] || [string match ICG* [$master getName]]} {
        dict set clock_pin $inst CLK
    }
}

set domain_of {}
set arrival_of {}
set unreadable {}
dict for {inst pin} $clock_pin {
    set name [plain_name [$inst getName]]
    dict set domain_of $inst [clock_domain [$inst findITerm $pin] $sources]
    set arrival ""
    catch {set arrival [get_property [get_pins $name/$pin] arrival_max_rise]}
    if {[dict get $domain_of $inst] in $related
        && (![string is double -strict $arrival] || abs($arrival) > 1e6)} {
        lappend unreadable $name
    }
    dict set arrival_of $inst $arrival
}

# LAUNCH DOMAINS OF EACH NET
# A first pass finds which domains reach each net through logic, a cheap set of at most
# four names. Only nets that another related domain reaches are then searched for their
# launching registers.
proc data_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
            && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc launch_domains {net} {
    global domain_of clock_pin
    if {[info exists ::net_domains($net)]} {
        return $::net_domains($net)
    }
    set ::net_domains($net) {}
    set domains {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[dict exists $clock_pin $inst]} {
            set domains [list [dict get $domain_of $inst]]
        } else {
            foreach input [data_inputs $inst] {
                set domains [lsort -unique [concat $domains [launch_domains [$input getNet]]]]
            }
        }
    }
    set ::net_domains($net) $domains
}

proc launch_registers {net} {
    global clock_pin
    if {[info exists ::net_starts($net)]} {
        return $::net_starts($net)
    }
    set ::net_starts($net) {}
    set starts {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[dict exists $clock_pin $inst]} {
            set starts [list $inst]
        } else {
            foreach input [data_inputs $inst] {
                set starts [lsort -unique [concat $starts [launch_registers [$input getNet]]]]
            }
        }
    }
    set ::net_starts($net) $starts
}

# CROSSINGS
# Scan inputs, scan enables and clock pins are no functional crossing.
proc base_name {name} {
    regsub {\$_.*$} $name {} name
    regsub {(\[\d+\])+$} $name {} name
    return $name
}

set groups {}
set pairs {}
set pair_count 0
dict for {inst pin} $clock_pin {
    set capture_domain [dict get $domain_of $inst]
    if {$capture_domain ni $related} {
        continue
    }
    foreach input [data_inputs $inst] {
        set input_name [[$input getMTerm] getName]
        if {$input_name in {SI SE CLK clk}} {
            continue
        }
        set net [$input getNet]
        set foreign 0
        foreach domain [launch_domains $net] {
            if {$domain ne $capture_domain && $domain in $related} {
                set foreign 1
            }
        }
        if {!$foreign} {
            continue
        }
        foreach start [launch_registers $net] {
            set launch_domain [dict get $domain_of $start]
            if {$launch_domain eq $capture_domain || $launch_domain ni $related} {
                continue
            }
            set difference [expr {[dict get $arrival_of $inst] - [dict get $arrival_of $start]}]
            set key [list $launch_domain $capture_domain [base_name [plain_name [$start getName]]] \
                [base_name [plain_name [$inst getName]]]]
            if {[dict exists $groups $key]} {
                lassign [dict get $groups $key] count low high
                dict set groups $key [list [incr count] [expr {min($low, $difference)}] \
                    [expr {max($high, $difference)}]]
            } else {
                dict set groups $key [list 1 $difference $difference]
            }
            incr pair_count
            dict set pairs [list $start $inst] [list $launch_domain $capture_domain]
        }
    }
}

# REPORT
# One line a crossing: launch and capture clocks and registers, register pairs, and the
# least and greatest capture arrival less launch arrival, in ps.
set report [open $::env(REPORT) w]
set worst 0.0
set misses 0
foreach key [lsort -index 2 [lsort -index 3 [dict keys $groups]]] {
    lassign [dict get $groups $key] count low high
    set group_worst [expr {max(abs($low), abs($high))}]
    set worst [expr {max($worst, $group_worst)}]
    set verdict [expr {$group_worst <= $arrival_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts $report [format "%s %s %s %s %s %d %.1f %.1f" $verdict {*}$key $count $low $high]
}
close $report

# REGISTER PAIRS
# On request, one line a launch and capture register: clocks, clock pins and both arrivals.
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
    set listing [open $::env(PAIRS) w]
    dict for {pair clocks} $pairs {
        lassign $pair start inst
        puts $listing [list {*}$clocks \
            [plain_name [$start getName]]/[dict get $clock_pin $start] [dict get $arrival_of $start] \
            [plain_name [$inst getName]]/[dict get $clock_pin $inst] [dict get $arrival_of $inst]]
    }
    puts $listing "end [dict size $pairs] register pairs"
    close $listing
}

puts "crossing_arrivals $::env(CORNER): [dict size $groups] crossings, $pair_count register pairs,\
    worst [format %.1f $worst] ps (limit $arrival_limit), $misses over, [llength $unreadable] unreadable"
if {![dict size $groups]} {
    error "crossing_arrivals: no crossing found among $related"
}
if {[llength $unreadable]} {
    error "crossing_arrivals: no clock arrival at [lrange $unreadable 0 4]"
}
if {$misses} {
    error "crossing_arrivals $::env(CORNER): $misses crossings over $arrival_limit ps"
}
