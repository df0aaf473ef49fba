source [file join [file dirname [info script]] .. scripts clock_domains.tcl]

set chain_count 16
set band_height 5.4
set first_stages {*_sync/stage_1*}

# SCAN FLOPS BY DOMAIN
# A synchronizer's first stage moves as one unit with its second stage, so that its
# output feeds no other flop and no chain ends on it.
set block [ord::get_db_block]
set sources [clock_sources]
set flops {}
set partners {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set domain [clock_domain [$inst findITerm CLK] $sources]
    if {$domain eq ""} {
        error "scan flop $name has a clock pin that reaches no clock"
    }
    dict set flops $name [list $inst $domain]
}
foreach name [dict keys $flops] {
    foreach pattern $first_stages {
        if {[string match $pattern $name]} {
            set second [string map {/stage_1 /stage_2} $name]
            if {![dict exists $flops $second]} {
                error "synchronizer stage $name has no scan flop $second behind it"
            }
            dict set partners $name $second
        }
    }
}

set units {}
set seconds [dict values $partners]
dict for {name entry} $flops {
    if {$name in $seconds} {
        continue
    }
    lassign $entry inst domain
    set members [list $inst]
    if {[dict exists $partners $name]} {
        lappend members [lindex [dict get $flops [dict get $partners $name]] 0]
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend units $domain [list $x $y $members]
}

# CHAINS PER DOMAIN
# Each domain starts with one chain, and every further chain goes to the domain whose
# chains are longest, which keeps the longest chain as short as the count allows.
proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}
set chains_of {}
dict for {domain members} $units {
    dict set chains_of $domain 1
}
for {set given [dict size $chains_of]} {$given < $chain_count} {incr given} {
    set longest ""
    set longest_length 0
    dict for {domain count} $chains_of {
        set length [expr {double([flop_count [dict get $units $domain]]) / $count}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# ORDER BY LOCATION
# A domain is cut into as many strips by x as it has chains. A chain runs north through
# the west half of its strip and back south through the east half, so both of its ends lie
# near the scan ports on the south edge. Each half is walked in bands of y, alternately
# west to east and east to west.
proc serpentine {units direction} {
    global band_height
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int($y / $band_height)}]
        if {$direction eq "south"} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Strips are cut by flop count, the first (flops mod chains) of them one flop longer. A
# synchronizer pair that would overrun its strip by one trades places with the next single
# flop in x, so that no chain exceeds its domain's balanced share.
set chains {}
foreach domain [lsort [dict keys $units]] {
    set by_x [lsort -real -index 0 [dict get $units $domain]]
    set count [dict get $chains_of $domain]
    set flops_total [flop_count $by_x]
    set strips {}
    set strip {}
    set filled 0
    set end 0
    set index 0
    for {set number 0} {$number < $count} {incr number} {
        incr end [expr {$flops_total / $count + ($number < $flops_total % $count)}]
        while {$filled < $end} {
            set size [llength [lindex $by_x $index 2]]
            if {$filled + $size > $end} {
                set single [lsearch -start $index -index 2 -regexp $by_x {^\S+$}]
                if {$single < 0} {
                    error "no single flop left to finish a strip of $domain"
                }
                set pair [lindex $by_x $index]
                lset by_x $index [lindex $by_x $single]
                lset by_x $single $pair
                continue
            }
            lappend strip [lindex $by_x $index]
            incr filled $size
            incr index
        }
        lappend strips $strip
        set strip {}
    }
    foreach strip $strips {
        set middle [expr {([llength $strip] + 1) / 2}]
        set members {}
        foreach unit [concat [serpentine [lrange $strip 0 [expr {$middle - 1}]] north] \
                          [serpentine [lrange $strip $middle end] south]] {
            lappend members {*}[lindex $unit 2]
        }
        lappend chains [list $domain $members]
    }
}

# STITCHING
# SI leaves D and joins the previous flop's QN. The chain inverts at every stage, which
# the shift simulation allows for.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set ties {}
set order [open [file join [file dirname $::env(OUTPUT)] scan_chains.txt] w]
set index 0
foreach chain $chains {
    lassign $chain domain members
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    foreach inst $members {
        join_net [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $order "$index $position $domain [plain_name [$inst getName]]"
        incr position
    }

    # The tie that held scan_out low, through its port buffer if there is one, gives way
    # to the last flop.
    set out_net [port_net $block "scan_out\[$index\]"]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIELO* $driver_master]} {
        lappend ties $driver_inst
        join_net [$block findBTerm "scan_out\[$index\]"] $previous
    } elseif {[string match BUF* $driver_master]} {
        set buffer_input [$driver_inst findITerm A]
        set tie [[$buffer_input getNet] getFirstOutput]
        if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is not tied low"
        }
        lappend ties [$tie getInst]
        join_net $buffer_input $previous
    } else {
        error "scan_out\[$index\] is driven by $driver_master"
    }
    puts [format "scan chain %2d: %-7s %5d flops" $index $domain [llength $members]]
    incr index
}
close $order

# UNUSED TIES
foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
