create_clock -name clk_word -period 888.889 [get_ports clk_word]
create_generated_clock -name clk_acc -source [get_ports clk_word] -edges {1 2 5} [get_pins acc_gate/GCLK]
create_generated_clock -name clk_sol -source [get_ports clk_word] -edges {1 2 9} [get_pins sol_gate/GCLK]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_output_delay -clock clk_sol 0 [get_ports data_out]
