set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set read_pattern u_fft_engine/u_readout/pair_*/CLK
set capture_pattern u_fft_engine/u_readout/capture_*

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc hold_slack {pin} {
    set value [get_property $pin slack_min]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no hold check at [get_full_name $pin]"
    }
    return $value
}

# MACRO ADVANCE
# The advance of a macro is the earliest clock arrival among the registers that drive its
# inputs, through buffers and inverters, less the macro's own clock arrival.
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"
set failures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set earliest 1e9
    set worst_hold 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set worst_hold [expr {min($worst_hold, [hold_slack $pin])}]
    }
    foreach register [driving_registers $inst] {
        set earliest [expr {min($earliest, [arrival [get_pins [plain_name [$register getName]]/CLK]])}]
    }
    if {$earliest > 1e8} {
        error "no register drives macro $name"
    }
    set advance [expr {$earliest - [arrival [get_pins $name/clk]]}]
    set ok [expr {$worst_hold >= 0}]
    if {!$ok} {
        incr failures
    }
    puts $report [format "%s macro %-45s advance %6.1f ps, worst input hold %6.1f ps" \
        [expr {$ok ? "PASS" : "FAIL"}] $name $advance $worst_hold]
}

# READOUT HANDOFF
# The advance of each clk_est capture register over its clk_dsp read bit, and the hold slack
# at its data pin.
set read_pins {}
foreach pin [get_pins -hierarchical $read_pattern] {
    dict set read_pins [string map {\\ ""} [regsub {\$[^/]*/CLK$} [get_full_name $pin] ""]] $pin
}
set lead_low 1e9
set lead_high -1e9
set worst_hold 1e9
set worst_name ""
set count 0
foreach pin [get_pins -hierarchical $capture_pattern/CLK] {
    set register [string map {\\ ""} [regsub {/CLK$} [get_full_name $pin] ""]]
    set partner [string map {/capture_ /pair_} [regsub {\$.*$} $register ""]]
    if {![dict exists $read_pins $partner]} {
        error "no read register $partner for $register"
    }
    set lead [expr {[arrival [dict get $read_pins $partner]] - [arrival $pin]}]
    set lead_low [expr {min($lead_low, $lead)}]
    set lead_high [expr {max($lead_high, $lead)}]
    set slack [hold_slack [get_pins [regsub {/CLK$} [get_full_name $pin] /D]]]
    if {$slack < $worst_hold} {
        set worst_hold $slack
        set worst_name $register
    }
    incr count
}
if {!$count} {
    error "no readout capture registers match $capture_pattern"
}
set ok [expr {$worst_hold >= 0}]
if {!$ok} {
    incr failures
}
puts $report [format "%s handoff %d capture registers lead their read bits by %.1f to %.1f ps, worst hold %.1f ps at %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $count $lead_low $lead_high $worst_hold $worst_name]
puts $report "clock_advance $::env(CORNER): $failures failed"
close $report
if {$failures} {
    error "clock_advance $::env(CORNER): $failures failed"
}
