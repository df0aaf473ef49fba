set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# VIEWS OF THE FINAL DATABASE
# The netlist, parasitics and DEF all come from this one database.
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUTPUT).v
extract_for_timing $::env(OUTPUT).spef

# REPORT
report_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
