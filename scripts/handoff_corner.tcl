set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
set spef $::env(OUTPUT)_$::env(CORNER).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# TIMING MODEL
set model $::env(OUTPUT)_func_$::env(CORNER).lib
write_timing_model -library_name $::env(TOP)_func_$::env(CORNER) $model

report_worst_slack -max
report_worst_slack -min
puts "handoff_corner $::env(CORNER): [file tail $spef], [file tail $model]"
