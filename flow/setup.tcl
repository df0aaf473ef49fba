source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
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
