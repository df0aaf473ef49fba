# Synthesis of channelbill for the slow corner, driven by tools.mk through the environment.

set_thread_count $env(THREADS)

# LIBRARIES
# The first library gives the units, so the standard cells (ps, fF) come before the SRAMs.
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
source $env(SET_RC_TCL)

# DESIGN RULES
# Registers keep their names and polarity, and none are joined, so that sign-off's
# RTL check and the equivalence check can pair every register.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $env(TOP) -parameter PREEQ_LANES=$env(PREEQ_LANES) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# BUILD
synthesize -stages $env(STAGES_DIR)

# REPORTS
report_results > $env(REPORT_DIR)/results.rpt
report_cell_usage -flat > $env(REPORT_DIR)/cells.rpt
report_checks -path_count 20 > $env(REPORT_DIR)/checks.rpt

write_netlist $env(NETLIST)
