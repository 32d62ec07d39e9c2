# CLOCKS
create_clock -name clk_word -period 800 [get_ports clk_word]

# The divided clocks start at the outputs of the two divider clock gates, so
# every clk_acc and clk_sol edge is also a clk_word edge.
set acc_gate_out [get_pins -hierarchical *u_acc_gate.u_icg/GCLK]
set sol_gate_out [get_pins -hierarchical *u_sol_gate.u_icg/GCLK]
create_generated_clock -name clk_acc -source [get_ports clk_word] -edges {1 2 5} $acc_gate_out
create_generated_clock -name clk_sol -source [get_ports clk_word] -edges {1 2 9} $sol_gate_out

# clk_sol is forwarded on trim_clk, so the trim outputs are timed against
# that pin.
create_generated_clock -name trim_clk -source $sol_gate_out -master_clock clk_sol -divide_by 1 [get_ports trim_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode selects the port clocks at both root muxes.
set_case_analysis 0 [get_ports scan_mode]

# The scan enable is held only at sign-off. The layout flow leaves it free so
# that the shift paths and the clock gate test pins get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Scan data inputs are idle in functional mode, so they are held at 0 here.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

set word_edge [at_mean_arrival clk_word]
set tap_ports [get_ports {tap_data[*]}]
set_input_delay {*}$word_edge -max 355 $tap_ports
set_input_delay {*}$word_edge -min 0 $tap_ports

set sampler_ports [get_ports {smp_data[*] smp_tag[*] smp_strobe}]
set_input_delay {*}$word_edge -max 490 $sampler_ports
set_input_delay {*}$word_edge -min 0 $sampler_ports

set offset_ports [get_ports {ofs_code[*]}]
set_output_delay {*}$word_edge -max 400 $offset_ports
set_output_delay {*}$word_edge -min 0 $offset_ports

# The forwarded clock carries its own latency to the pin, so the trim budget
# needs no reference pin.
set trim_ports [get_ports {trim_delay[*] trim_gain[*] trim_update}]
set_output_delay -clock trim_clk -max 1250 $trim_ports
set_output_delay -clock trim_clk -min 0 $trim_ports

set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Only the layout flow times the free scan enable, as a word clock input.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$word_edge -max 200 [get_ports scan_en]
    set_input_delay {*}$word_edge -min 0 [get_ports scan_en]
}

# Scan outputs follow functional registers that nothing samples in this mode.
# A loose bound keeps them constrained without a tester budget.
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# Each reset pin reaches only the first stage of its own synchronizer. The
# bound keeps the pin-to-synchronizer wire within one period of that clock,
# and hold is meaningless on an asynchronous pin.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSINGS
# ring_clk is asynchronous to the core. Configuration and snapshot data are
# held by the four-phase handshake while the request crosses two synchronizer
# flops, so one clk_sol period bounds the skew between data and request.
# Hold across the crossing is not a real check.
set_max_delay 3200 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_sol]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_sol]
set_max_delay 3200 -ignore_clock_latency -from [get_clocks clk_sol] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk_sol] -to [get_clocks ring_clk]

# core_ready leaves the word clock domain into a ring synchronizer. The bound
# is one clk_word period, as for the core reset pin.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_word] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk_word] -to [get_clocks ring_clk]
