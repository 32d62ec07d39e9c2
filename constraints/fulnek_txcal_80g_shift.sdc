# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: both root muxes select scan_clk, and every clock gate is held
# open through its test pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get twice the derate.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_data[*] ring_out_frame}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$scan_edge -max 2000 $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -max 2000 $scan_outputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs

# The functional ports still reach their port registers in shift. The tester
# holds them, and they get the scan budget.
set data_inputs [get_ports {tap_data[*] smp_data[*] smp_tag[*] smp_strobe ring_in_data[*] ring_in_frame}]
set_input_delay {*}$scan_edge -max 2000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs

set data_outputs [get_ports {ofs_code[*] trim_clk trim_delay[*] trim_gain[*] trim_update ring_out_data[*] ring_out_frame}]
set_output_delay {*}$scan_edge -max 2000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# ASYNCHRONOUS RESETS
# The reset pins still reach their synchronizers, now clocked by scan_clk.
# They stay asynchronous, so only their wire is bounded and hold is not
# checked.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
