set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics [file rootname $::env(INPUT_DB)].spef

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SPARES_TCL)

proc add_placed {name master_name x y orient} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco2: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

remove_fillers
set added {}
set touched_nets {}

# REVISION NETS
# Repair may give a revision bit's second load a tie of its own, and a metal change on
# the revision cell would then miss that load. Every load that the patch wires to a
# revision tie goes back onto that tie's net, and the extra tie is removed.
source $::env(PATCH_TCL)
set revision_nets {}
foreach gate $eco_gates {
    lassign $gate name master_name pins
    if {[string match eco2_revision_* $name]} {
        dict set revision_nets [lindex $pins 0 1 1] [[[$block findInst $name] findITerm [lindex $pins 0 0]] getNet]
    }
}
set merged 0
foreach gate $eco_gates {
    lassign $gate name master_name pins
    foreach pin_token $pins {
        lassign $pin_token pin token
        if {[lindex $token 0] ne "new" || ![dict exists $revision_nets [lindex $token 1]]} {
            continue
        }
        set net [dict get $revision_nets [lindex $token 1]]
        set iterm [[$block findInst $name] findITerm $pin]
        set old_net [$iterm getNet]
        if {$old_net eq $net} {
            continue
        }
        set tie NULL
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} {
                set tie [$other getInst]
            }
        }
        if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]] || [llength [$old_net getITerms]] != 2} {
            error "eco2: $name/$pin of a revision bit is on [$old_net getName], not a lone tie's net"
        }
        puts "eco2: $name/$pin back on [$net getName] from [$tie getName]"
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        dict set touched_nets [$net getName] $net
        incr merged
    }
}
puts "eco2: $merged revision loads returned to their revision ties"

# REVISION TIES
# The unused tie of each revision cell stands beside its partner with its output open.
foreach cell $revision_partners {
    add_placed {*}$cell
}

# SPARE CLUSTERS
# Every input of a spare cell, a flop's clock included, hangs on its cluster's tie-low
# net, and every output stays open.
set tie_nets {}
foreach cluster $spare_clusters {
    lassign $cluster label tie
    dict set tie_nets $label [odb::dbNet_create $block ${tie}_low]
}
set inputs 0
foreach cell $spare_cells {
    lassign $cell name master_name x y orient label
    set inst [add_placed $name $master_name $x $y $orient]
    set net [dict get $tie_nets $label]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $net
            incr inputs
        } elseif {[$iterm isOutputSignal] && [string match TIELO* $master_name]} {
            $iterm connect $net
        }
    }
}
puts "eco2: [llength $spare_cells] spare cells in [llength $spare_clusters] clusters, $inputs inputs tied"
puts "eco2: [llength $revision_partners] revision ties added"

# LEGALITY
# The places are free sites of the start database. Detailed placement runs with every
# other cell locked and must move none of the new ones.
set is_added {}
foreach inst $added {
    dict set is_added $inst 1
}
set unlocked {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $is_added $inst] && $status ni {LOCKED FIXED COVER}} {
        $inst setPlacementStatus LOCKED
        lappend unlocked [list $inst $status]
    }
}
set places {}
foreach inst $added {
    dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach entry $unlocked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
set moved 0
foreach inst $added {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
        puts "eco2: [$inst getName] moved from [dict get $places [$inst getName]] to [$inst getLocation]"
        incr moved
    }
}
if {$moved} {
    error "eco2: legalization moved $moved new cells"
}

# ROUTES OF THE TIE NETS
route_again [dict values $touched_nets]

fill_save_and_extract $::env(OUTPUT)
report_timing_and_area
