# CLOCKS
set clk_dsp_period 976.5625
set clk_est_period [expr {2 * $clk_dsp_period}]
set clk_ctl_period [expr {4 * $clk_dsp_period}]
set fe_clk_period 9765.625

create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]

# The divided clocks leave the divider clock gates as every second and fourth clk_dsp
# pulse. Both rise with clk_dsp at time 0 and fall half a clk_dsp period later.
create_generated_clock -name clk_est -source [get_ports clk_dsp] -master_clock clk_dsp \
    -edges {1 2 5} [get_pins u_clock_control/u_est_gate/u_icg/GCLK]
create_generated_clock -name clk_ctl -source [get_ports clk_dsp] -master_clock clk_dsp \
    -edges {1 2 9} [get_pins u_clock_control/u_ctl_gate/u_icg/GCLK]

create_clock -name fe_clk -period $fe_clk_period [get_ports fe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
foreach {clock period} [list clk_dsp $clk_dsp_period clk_est $clk_est_period \
                            clk_ctl $clk_ctl_period fe_clk $fe_clk_period] {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# MODE
# Functional mode: the divider clock gates follow the divider registers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set dsp_outside [at_mean_arrival clk_dsp]
set est_outside [at_mean_arrival clk_est]
set ctl_outside [at_mean_arrival clk_ctl]
set fe_outside [at_mean_arrival fe_clk]

# front end, west
set fe_inputs [get_ports {fe_valid fe_start[*] fe_data[*]}]
set_input_delay {*}$fe_outside -max 4400 $fe_inputs
set_input_delay {*}$fe_outside -min 0 $fe_inputs

# modulator bus, north in and south out
set_input_delay {*}$dsp_outside -max 440 [get_ports {ds_in[*]}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {ds_in[*]}]
set_output_delay {*}$dsp_outside -max 440 [get_ports {ds_out[*]}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {ds_out[*]}]

# divider sync
set_input_delay {*}$dsp_outside -max 490 [get_ports div_sync]
set_input_delay {*}$dsp_outside -min 0 [get_ports div_sync]

# burst receiver, east
set_input_delay {*}$est_outside -max 880 [get_ports bur_ready]
set_input_delay {*}$est_outside -min 0 [get_ports bur_ready]
set bur_outputs [get_ports {bur_valid bur_data[*] bur_tag[*]}]
set_output_delay {*}$est_outside -max 780 $bur_outputs
set_output_delay {*}$est_outside -min 0 $bur_outputs

# fabric, east
set pkt_inputs [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set pkt_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last}]
set_input_delay {*}$ctl_outside -max 2100 $pkt_inputs
set_input_delay {*}$ctl_outside -min 0 $pkt_inputs
set_output_delay {*}$ctl_outside -max 2100 $pkt_outputs
set_output_delay {*}$ctl_outside -min 0 $pkt_outputs

# scan chains, unused in this mode
# With scan_en at 0 no flop takes its SI pin, and scan_out is read only while the chains
# shift, which the shift constraints time. Here the scan ports are treated as asynchronous,
# with the bound of one clk_dsp period that the reset ports have.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay 0 -clock clk_dsp $scan_inputs
set_output_delay 0 -clock clk_dsp $scan_outputs
# A scan input has no setup edge in this mode, so it keeps a bound of one clk_dsp period.
set_max_delay -ignore_clock_latency $clk_dsp_period -from $scan_inputs
# Nor has it a hold edge.
set_false_path -hold -from $scan_inputs
# The last flop of a chain has the same bound to its scan output.
set_max_delay -ignore_clock_latency $clk_dsp_period -to $scan_outputs
# Nor has that path a hold edge.
set_false_path -hold -to $scan_outputs

# ASYNCHRONOUS CROSSINGS
# Only the FIFO's Gray pointers and words and the reset-state bits cross between fe_clk
# and clk_dsp, the pointers and bits into two-flop synchronizers. A bound of one clk_dsp
# period keeps the skew between pointer bits under one read cycle.
set_max_delay -ignore_clock_latency $clk_dsp_period -from [get_clocks fe_clk] -to [get_clocks clk_dsp]
# The read pointer and the clk_dsp reset state go back to fe_clk under the same bound.
set_max_delay -ignore_clock_latency $clk_dsp_period -from [get_clocks clk_dsp] -to [get_clocks fe_clk]
# fe_clk is asynchronous to clk_dsp, so hold has no meaning on the crossing.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk_dsp]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks fe_clk]

# RESET PORTS
# The reset ports are asynchronous and enter two-flop synchronizers, which assert and
# release each domain's reset at its own clock edge. Each port starts at its domain's clock.
set_input_delay 0 -clock clk_dsp [get_ports rst_dsp_n]
set_input_delay 0 -clock clk_est [get_ports rst_est_n]
set_input_delay 0 -clock clk_ctl [get_ports rst_ctl_n]
set_input_delay 0 -clock fe_clk [get_ports rst_fe_n]
set reset_ports [get_ports {rst_dsp_n rst_est_n rst_ctl_n rst_fe_n}]
# An asynchronous assertion has no setup edge, so it keeps a bound of one clk_dsp period.
set_max_delay -ignore_clock_latency $clk_dsp_period -from $reset_ports
# Nor has it a hold edge.
set_false_path -hold -from $reset_ports
