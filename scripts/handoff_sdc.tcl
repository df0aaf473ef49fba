set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]

# PARASITICS
# The port budgets' reference registers are chosen on the extracted clock trees, at every
# corner loaded.
foreach corner $corner_names {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# RESOLVING INTERPRETER
# The mode's SDC runs again, command by command, in an interpreter of its own whose SDC
# commands only print themselves. Variables, loops and expressions come out as numbers,
# object queries stay as text, and every comment stays above the line it stood above.
set resolver [interp create]
$resolver eval {set ::clock_tree_built 1}
set emitted {}

proc sdc_word {word} {
    if {[regexp {^\[[a-z_]+( .*)?\]$} $word] && [info complete $word]} {
        return $word
    }
    if {[string is double -strict $word]} {
        return [format %.10g $word]
    }
    if {$word eq "" || [regexp {[\s\[\]\$;\\\{\}"]} $word]} {
        return "{$word}"
    }
    return $word
}

proc emit {command args} {
    if {$command eq "set_driving_cell" && !$::env(KEEP_DRIVERS)} {
        return
    }
    lappend ::emitted [join [concat $command [lmap word $args {sdc_word $word}]] " "]
}

proc query {command args} {
    return "\[[join [concat $command [lmap word $args {sdc_word $word}]] " "]\]"
}

foreach command {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_clock_groups set_timing_derate set_case_analysis
    set_load set_driving_cell set_drive set_input_transition set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout group_path} {
    interp alias $resolver $command {} emit $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs
    all_outputs all_clocks all_registers} {
    interp alias $resolver $command {} query $command
}

# Port budgets count from the clock arrival at a reference register. The stand-alone file
# names that register, and notes the mean arrival that it stands for at each corner.
set arrival_notes {}
set reference_explained 0
proc reference_of {clock} {
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
        error "no reference register for $clock: the clocks are not propagated"
    }
    set pin [get_full_name [lindex $words $index+1]]
    set means [lmap corner $::corner_names {
        format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]
    }]
    if {!$::reference_explained} {
        set ::reference_explained 1
        lappend ::arrival_notes "# Each budget counts from the clock's arrival at a reference register, the one nearest" \
            "# the mean arrival of the clock's registers."
    }
    lappend ::arrival_notes "# $clock counts from $pin, mean arrival [join $means {, }]"
    return [list -clock $clock -reference_pin [query get_pins $pin]]
}
interp alias $resolver at_mean_arrival {} reference_of

# COMMANDS OF THE MODE
# A sourced file is resolved in place, but for the sign-off command's port-budget procedures
# (at_mean_arrival), which the resolved file no longer needs.
set output [open $::env(OUTPUT) w]
puts $output "# $::env(MODE) mode of $::env(TOP), resolved from $::env(SDC_FILE) on the final layout"
if {!$::env(KEEP_DRIVERS)} {
    puts $output "# Without the drivers of the inputs, for the timing models"
}
puts $output ""

set comments {}
set count 0
proc resolve_file {file} {
    global resolver output comments arrival_notes emitted count
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set text ""
    foreach line $lines {
        if {$text eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend comments $line
            continue
        }
        append text $line \n
        if {![info complete $text]} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $text -> sourced]} {
            set text ""
            if {![string match */signoff/sdc.tcl $sourced]} {
                resolve_file [$resolver eval [list subst $sourced]]
            }
            continue
        }
        set emitted {}
        $resolver eval $text
        set text ""
        set comments [concat $comments $arrival_notes]
        set arrival_notes {}
        if {![llength $emitted]} {
            continue
        }
        foreach comment $comments {
            puts $output $comment
        }
        foreach command $emitted {
            puts $output $command
            incr count
        }
        set comments {}
    }
    if {$text ne ""} {
        error "unfinished command at the end of $file"
    }
}
resolve_file $::env(SDC_FILE)
close $output
puts "handoff_sdc: $count commands written to $::env(OUTPUT)"
