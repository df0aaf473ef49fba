set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# VIEWS OF THE FINAL DATABASE
# The netlist, parasitics and DEF all come from this one database.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUTPUT).v
save_and_extract $::env(OUTPUT)

# REPORT
report_timing_and_area
