source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND DESIGN
# From the clock tree on, the slow and fast corners are timed and repaired together.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    set corner_names {slow fast}
    define_corners {*}$corner_names
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    set corner_names {}
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

read_sdc $::env(SDC_FILE)

# PARASITICS
# The platform has no resistance for M8 and M9, which carry only the top straps.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS
set_dont_use $::env(DONT_USE_CELLS)

# CORNER REPORT
# Worst setup and hold slack of each path group at each corner.
proc report_corners {} {
    foreach delay {max min} {
        if {![llength $::corner_names]} {
            puts "corner single $delay"
            report_checks -path_delay $delay -format slack_only
        }
        foreach corner $::corner_names {
            puts "corner $corner $delay"
            report_checks -path_delay $delay -corner $corner -format slack_only
        }
    }
}

# EXTRACTED PARASITICS
# The extraction reaches the timer through a SPEF file, read once for each corner. It drops
# the router's patches from the database, so the database and DEF are written before it.
proc read_parasitics {spef} {
    if {![llength $::corner_names]} {
        read_spef $spef
    }
    foreach corner $::corner_names {
        read_spef -corner $corner $spef
    }
}

proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef
}

# STAGE REPORT
# The make targets print the worst slack, tns and design area lines of each stage log.
proc report_timing_and_area {} {
    report_corners
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_design_area
}

# SAVE AND EXTRACT
proc save_and_extract {output} {
    write_db $output.odb
    write_def $output.def
    extract_for_timing $output.spef
}

proc fill_save_and_extract {output} {
    filler_placement $::filler_cells
    global_connect
    check_placement -verbose
    save_and_extract $output
}

# A flop's QN net may be a handoff net that repair must leave alone. Its mark comes off
# for the moment that a scan input joins or leaves it.
proc join_net {term net} {
    set marked {}
    foreach touched [list [$term getNet] $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend marked $touched
        }
    }
    $term disconnect
    $term connect $net
    foreach touched $marked {
        $touched setDoNotTouch 1
    }
}

# MACRO DRIVERS
# The registers that drive a macro's inputs, through buffers and inverters alone.
proc driving_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                dict set registers $inst 1
                break
            }
            if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    dict keys $registers
}
