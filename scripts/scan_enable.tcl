source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# SCAN ENABLE TREE
# Every SE pin of a scan flop or clock gate is followed back to the port through the
# buffers and inverter pairs that repair put in.
set block [ord::get_db_block]
set tree_nets {}
set tree_cells {}
set faults {}
set deepest 0
set sinks 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [is_spare $inst]} {
        continue
    }
    set net [$enable getNet]
    set inversions 0
    set depth 0
    set port ""
    set path {}
    set cells {}
    while {1} {
        lappend path $net
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $ports]} {
            set port [lindex $ports 0]
            break
        }
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^(BUF|INV|HB)} $master] || $depth > 64} {
            lappend faults "[plain_name [$inst getName]]/SE reaches [expr {$master eq {} ? {no driver} : $master}]"
            set port $scan_enable_port
            set inversions 0
            break
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        lappend cells [plain_name [[$driver getInst] getName]]
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }

    # The divider clock gates take scan_mode, and are no part of the tree.
    if {$port ne $scan_enable_port} {
        if {$port eq "" || [string match SDFH* [[$inst getMaster] getName]]} {
            lappend faults "[plain_name [$inst getName]]/SE reaches [expr {$port eq {} ? {no port} : $port}]"
        }
        continue
    }
    if {$inversions % 2} {
        lappend faults "[plain_name [$inst getName]]/SE is inverted"
    }
    incr sinks
    foreach net $path {
        dict set tree_nets $net 1
    }
    foreach cell $cells {
        dict set tree_cells $cell 1
    }
    set deepest [expr {max($deepest, $depth)}]
}

set widest 0
dict for {net unused} $tree_nets {
    set loads [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
    set widest [expr {max($widest, $loads)}]
}

# SLEW ON THE TREE
set violations {}
with_output_to_variable slews { report_check_types -max_slew -violators }
foreach line [split $slews "\n"] {
    if {[regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+(-[\d.]+)} $line -> cell pin slack]
        && ([dict exists $tree_cells $cell] || $pin eq "SE")} {
        lappend violations "$cell/$pin $slack"
    }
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
result [expr {$sinks > 0 && [dict size $tree_cells] > 0 && ![llength $faults]}] \
    "$sinks enable pins reach $scan_enable_port through [dict size $tree_cells] buffers and inverters,\
     at most $deepest deep [lrange $faults 0 3]"
puts $report "NOTE widest net of the tree drives $widest pins"
result [expr {![llength $violations]}] \
    "[llength $violations] slew violations on the tree [lrange $violations 0 3]"
puts $report "scan_enable: $failures failed"
close $report
if {$failures} {
    error "scan_enable: $failures failed"
}
