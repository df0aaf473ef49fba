# One row per macro at the corner whose Liberty is loaded: the tap, the branch cells and
# length, the clock pin's arrival and slew, and the earliest driving register. Figures
# only, for the plan's macro clock table.
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

proc pin_value {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $property at $pin"
    }
    return $value
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [ord::dbu_to_microns [$wire getLength]]
    }
    set box [$net getTermBBox]
    ord::dbu_to_microns [expr {[$box getDX] + [$box getDY]}]
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report [join {macro tap_net tap_arrival cells branch_um pin_arrival pin_slew earliest advance} "\t"]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name [$inst getName]]

    # earliest driving register
    set earliest 1e9
    foreach register [driving_registers $inst] {
        set earliest [expr {min($earliest, [pin_value [plain_name [$register getName]]/CLK arrival_max_rise])}]
    }
    if {$earliest > 1e8} {
        error "no register drives macro $name"
    }

    # branch from the pin up to the tap net
    set cells {}
    set length 0.0
    set net [[$inst findITerm clk] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "no driver on the clock branch of $name"
        }
        set cell [$driver getInst]
        if {![string match clock_*_buffer_* [plain_name [$cell getName]]]} {
            break
        }
        set length [expr {$length + [wire_length $net]}]
        lappend cells [[$cell getMaster] getName]
        set tap_input "[plain_name [$cell getName]]/A"
        set net [[$cell findITerm A] getNet]
    }
    if {![llength $cells]} {
        error "no clock branch cells at $name"
    }
    set tap_arrival [pin_value $tap_input arrival_max_rise]
    set pin_arrival [pin_value $name/clk arrival_max_rise]
    puts $report [join [list $name [$net getName] [format %.1f $tap_arrival] \
        [join [lmap cell [lreverse $cells] {regsub {_ASAP7_75t_.*} $cell ""}] +] [format %.0f $length] \
        [format %.1f $pin_arrival] [format %.1f [pin_value $name/clk slew_max]] \
        [format %.1f $earliest] [format %.1f [expr {$earliest - $pin_arrival}]]] "\t"]
    incr count
}
close $report
if {$count == 0} {
    error "no macro in the database"
}
