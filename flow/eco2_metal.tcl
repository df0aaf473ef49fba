set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# REVISION BITS TO MOVE
# A bit whose new value differs from the layout's takes its loads from the tie of its
# revision cell that drives them to the other tie, whose output gets a net if it has none.
# Cells, places and fill stay as they are, so only wires and vias change.
set revision $::env(NEW_REVISION)
set touched {}
set moved 0
for {set bit 0} {$bit < 16} {incr bit} {
    set value [expr {($revision >> $bit) & 1}]
    set high [$block findInst eco2_revision_${bit}_high]
    set low [$block findInst eco2_revision_${bit}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "eco2: revision cell $bit is not in the layout"
    }
    set from_term [expr {$value ? [$low findITerm L] : [$high findITerm H]}]
    set to_term [expr {$value ? [$high findITerm H] : [$low findITerm L]}]
    set from_net [$from_term getNet]
    if {$from_net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$from_net getITerms] {
        if {$iterm ne $from_term} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set to_net [$to_term getNet]
    if {$to_net eq "NULL"} {
        set to_net [odb::dbNet_create $block eco2_revision_${bit}_net]
        $to_term connect $to_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $to_net
    }
    dict set touched [$from_net getName] $from_net
    dict set touched [$to_net getName] $to_net
    puts "eco2: revision bit $bit moved to [expr {$value ? "high" : "low"}], [llength $loads] loads"
    incr moved
}
if {!$moved} {
    error "eco2: no revision bit differs from $revision"
}

# ROUTES OF THE MOVED NETS
route_again [dict values $touched]

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUTPUT).v
save_and_extract $::env(OUTPUT)
report_timing_and_area
