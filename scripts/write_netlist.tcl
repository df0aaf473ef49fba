read_db $::env(INPUT_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
