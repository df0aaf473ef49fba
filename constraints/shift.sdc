# CLOCKS
# Scan shift runs every clock at 100 MHz. The divider clock gates are held open, so clk_dsp
# drives both divided trees, and clk_dsp and fe_clk are the only clocks.
set shift_period 10000

create_clock -name clk_dsp -period $shift_period [get_ports clk_dsp]
create_clock -name fe_clk -period $shift_period [get_ports fe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
foreach clock {clk_dsp fe_clk} {
    set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# MODE
# Shift mode: the divider gates pass clk_dsp and the reset synchronizers follow their ports.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that the capture cycle between two shifts, in which one clk_dsp
# pulse clocks all three related domains with the dividers bypassed, is timed as well.

# DRIVERS AND LOADS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# The tester gives every port a quarter of the shift period, in and out.
source /opt/signoff/sdc.tcl

set dsp_outside [at_mean_arrival clk_dsp]
set fe_outside [at_mean_arrival fe_clk]
set tester_delay 2500

set fe_inputs [get_ports {fe_valid fe_start[*] fe_data[*]}]
set dsp_inputs [get_ports {ds_in[*] div_sync bur_ready pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set dsp_outputs [get_ports {ds_out[*] bur_valid bur_data[*] bur_tag[*] pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last}]

set_input_delay {*}$fe_outside -max $tester_delay $fe_inputs
set_input_delay {*}$fe_outside -min 0 $fe_inputs
set_input_delay {*}$dsp_outside -max $tester_delay $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set_output_delay {*}$dsp_outside -max $tester_delay $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs

# scan chains of both domains share the scan ports
set_input_delay {*}$dsp_outside -max $tester_delay [get_ports {scan_in[*]}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$fe_outside -max $tester_delay -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$fe_outside -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$dsp_outside -max $tester_delay [get_ports {scan_out[*]}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$fe_outside -max $tester_delay -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$fe_outside -min 0 -add_delay [get_ports {scan_out[*]}]

# scan enable, read by the scan flops and clock gates of both domains
set_input_delay {*}$dsp_outside -max $tester_delay [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fe_outside -max $tester_delay -add_delay [get_ports scan_en]
set_input_delay {*}$fe_outside -min 0 -add_delay [get_ports scan_en]

# The reset ports reach the logic through gates in this mode, so they are timed at the
# tester budget like every other input.
set reset_ports [get_ports {rst_dsp_n rst_est_n rst_ctl_n}]
set_input_delay {*}$dsp_outside -max $tester_delay $reset_ports
set_input_delay {*}$dsp_outside -min 0 $reset_ports
set_input_delay {*}$fe_outside -max $tester_delay [get_ports rst_fe_n]
set_input_delay {*}$fe_outside -min 0 [get_ports rst_fe_n]

# ASYNCHRONOUS CROSSINGS
# fe_clk and clk_dsp stay unrelated in shift, and their chains are domain-pure. The
# functional crossings keep a bound of one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks fe_clk] -to [get_clocks clk_dsp]
# The same bound holds from clk_dsp back to fe_clk.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_dsp] -to [get_clocks fe_clk]
# fe_clk is asynchronous to clk_dsp, so hold has no meaning on the crossing.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk_dsp]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks fe_clk]
