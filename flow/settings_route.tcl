# CLOCK TREE
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 50             ;# of the 80 ps cap, the rest for routing and OCV
set cts_max_slew 60             ;# at SS, which keeps the clock pins near 45 ps at TT
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L ;# two clock pins of 25 fF each
set word_root_buffer BUFx16f_ASAP7_75t_L
set forward_buffer BUFx12_ASAP7_75t_L
set port_buffer BUFx8_ASAP7_75t_L
set buffered_inputs {clk_word rst_n ring_rst_n}
set mux_input_buffer BUFx12_ASAP7_75t_L
set mux_input_inverter INVx4_ASAP7_75t_L
set mux_input_span 80           ;# longest net into the clock muxes, in um
set mux_input_fanout 4          ;# a net with more loads is a source of its own
set forward_delay_buffers {BUFx2_ASAP7_75t_L}
set scan_delay_cells [lrepeat 3 BUFx4_ASAP7_75t_L]

# TIMING REPAIR
set setup_margin 10
set hold_margin 10              ;# on placement estimates, at each corner and mode
set routed_hold_margin 10       ;# on global routes, at FF
# Sign-off times the input ports' launch at the mean register arrival with
# the early derate, some 4 ps ahead of this timer's, and the shift mode's
# input and scan paths are the ones left closest to it.
set routed_shift_hold_margin 15 ;# on global routes, at FF, in shift mode
set static_slew_margin 30       ;# percent, on nets that every mode holds constant

# ROUTING
# Capacity kept back per layer at global route. M2 holds the pin access of
# every cell, so it gets the largest share.
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 100
set bank_edge_blockage 0.1     ;# M5 and V4 along the pin edge of west-facing banks

# FINISH
# Fillers alone: decap cells placed after routing can break spacing to the
# wires. Each threshold flavour fills gaps beside its own cells.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set antenna_margin 10

# SPEED GRADE
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
