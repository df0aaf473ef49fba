set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set related {clk_dsp clk_est clk_ctl}
set mode [file rootname [file tail $::env(SDC_FILE)]]

# HOLD CELLS
# Repair names every cell that it adds for hold hold<N>.
set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        dict set hold_cells $inst 1
    }
}
if {![dict size $hold_cells]} {
    puts "hold_classes: no hold cells"
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [is_register $master] || [string match ICG* [$master getName]]}
}

proc is_hold_cell {inst} {
    dict exists $::hold_cells $inst
}

# ENDPOINTS BEHIND EACH HOLD CELL
# The loads behind a hold cell, through further hold cells and logic, up to the first
# sequential input. A chain of hold cells starts at the first one whose input comes from
# some other driver.
proc endpoints {inst} {
    if {[info exists ::endpoints_of($inst)]} {
        return $::endpoints_of($inst)
    }
    set ::endpoints_of($inst) {}
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_sequential $load]} {
                lappend found $iterm
            } elseif {[$load findITerm Y] ne "NULL" || [is_hold_cell $load]} {
                lappend found {*}[endpoints $load]
            }
        }
    }
    set ::endpoints_of($inst) [lsort -unique $found]
}

proc chain_root {inst} {
    while {1} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} {
            return $inst
        }
        set inst [$driver getInst]
    }
}

# LAUNCH SIDE
# What reaches a net through logic: the domains of its launching registers and macros,
# and "port" where an input port other than a clock does.
set sources [clock_sources]
set clock_ports [dict keys $sources]
proc launch_kinds {net} {
    if {[info exists ::net_kinds($net)]} {
        return $::net_kinds($net)
    }
    set ::net_kinds($net) {}
    set kinds {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $::clock_ports} {
            lappend kinds port
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
            lappend kinds [clock_domain [$inst findITerm $pin] $::sources]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend kinds {*}[launch_kinds [$iterm getNet]]
                }
            }
        }
    }
    set ::net_kinds($net) [lsort -unique $kinds]
}

# CLASS OF AN ENDPOINT
# scan: a scan input; sram: a macro input; port: an output port, or an input port reaches
# it; crossing:
# a register of another related clock launches into it; functional: the rest.
proc endpoint_class {iterm kinds} {
    if {[string match *dbBTerm* $iterm]} {
        return port
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
    }
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {"port" in $kinds} {
        return port
    }
    set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
    set capture [clock_domain [$inst findITerm $pin] $::sources]
    foreach kind $kinds {
        if {$kind ne $capture && $kind in $::related && $capture in $::related} {
            return crossing
        }
    }
    return functional
}

# TIMING
# The need of a chain at an endpoint is the chain's delay less the endpoint's hold slack:
# above 0, the endpoint would fail without the chain in this mode and corner.
proc pin_of {iterm} {
    if {[string match *dbBTerm* $iterm]} {
        set ports [get_ports -quiet [$iterm getName]]
        if {[llength $ports] != 1} {
            set ports [get_ports -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
        }
        if {[llength $ports] != 1} {
            error "no single port [$iterm getName]"
        }
        return $ports
    }
    set name "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pins] != 1} {
        error "no single pin $name"
    }
    return $pins
}

proc early_arrival {pin} {
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# REPORT
# One line a hold cell: cell, class, need in ps (or "untimed"), endpoint.
set report [open $::env(REPORT) w]
set untimed 0
dict for {inst flag} $hold_cells {
    set root [chain_root $inst]
    set root_input [pin_of [$root findITerm A]]
    set start [early_arrival $root_input]
    set kinds [launch_kinds [[$root findITerm A] getNet]]
    set best ""
    foreach iterm [endpoints $inst] {
        set class [endpoint_class $iterm $kinds]
        set pin [pin_of $iterm]
        set need untimed
        set arrival [early_arrival $pin]
        set slack [hold_slack $pin]
        if {$start ne "" && $arrival ne "" && $slack ne ""} {
            set need [format %.1f [expr {$arrival - $start - $slack}]]
        }
        set rank [lsearch {scan sram port crossing functional} $class]
        if {$best eq "" || $rank < [lindex $best 0]
            || ($rank == [lindex $best 0] && $need ne "untimed"
                && ([lindex $best 2] eq "untimed" || $need > [lindex $best 2]))} {
            set best [list $rank $class $need [get_full_name $pin]]
        }
    }
    if {$best eq ""} {
        puts $report "[$inst getName] none untimed -"
        incr untimed
        continue
    }
    lassign $best rank class need endpoint
    if {$need eq "untimed"} {
        incr untimed
    }
    puts $report "[$inst getName] $class $need $endpoint"
}
close $report
puts "hold_classes $mode $::env(CORNER): [dict size $hold_cells] hold cells, $untimed without a timed endpoint"
