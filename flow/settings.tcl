# FLOORPLAN
set target_utilization 0.52     ;# cells after the scan swap plus macros, over the core
set utilization_band {0.51 0.58} ;# placed, with taps, scan buffers and repair
set max_aspect 2.0
# The outline was fixed at RTL freeze from that netlist at 52%, so later
# netlists keep the same die. An empty list derives it again.
set frozen_core {122.256 159.840}
set core_height {}              ;# a fixed core height, or empty to derive it
set core_margin 2.16            ;# die edge to core, one macro grid step
set macro_halo 2.0
set macro_grid_x 0.432          ;# site width and M5 pitch together
set macro_grid_y 2.16           ;# row height and M4 pitch together, so macro pins land on tracks
set bank_pattern {u_accumulator[./]u_bank_[0-7][./]*}
set spectrum_pattern {u_spectrum_ram[./]*}
set normal_pattern {u_normal_ram[./]*}
set bank_rows 4                 ;# banks in each column
set bank_pairs 1                ;# column pairs, each around its own channel
set bank_channel 20.0           ;# between the two bank columns, macro edge to macro edge
set bank_gap 4.32               ;# between banks in a column, two halos on the macro grid
set pair_gap 3.888              ;# between two column pairs, back to back: the halos overlap, so no row is left
set store_arrangement row       ;# row: west to east at mid-height; column: stacked east of the banks
set store_gap 10.0              ;# bank cluster to the first store, beyond both halos
set west_strip_patterns {u_capture[./]* u_sweep[./]* u_clock_reset[./]*}
set west_strip_density 0.60
set west_strip_min 14.0

# PINS
set pin_layer_h M4
set pin_layer_v M5
set west_pins {clk_word rst_n tap_data* smp_data* smp_tag* smp_strobe ofs_code*}
set east_pins {trim_clk trim_delay* trim_gain* trim_update}
set north_pins {ring_clk ring_rst_n ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
set south_pins {scan_clk scan_mode scan_en scan_in* scan_out*}
set clock_root_patterns {u_clock_reset[./]u_word_mux* u_clock_reset[./]u_acc_gate* u_clock_reset[./]u_sol_gate*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}      ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.48 10.8 1.0}
set m8_strap {1.6 1.6 12.8 2.0}
set m9_strap {1.6 1.6 6.4 1.0}
set bank_m5_strap {0.12 0.42 1.08 0.2}  ;# over the bank columns, on the macros' M4 rails
set bank_m6_strap {0.288 0.32 2.16 0.4}
set bank_m7_strap {0.544 0.48 2.16 0.3}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_top_layer M9
set supply_only_layers {M8 M9}

# BUMP MODEL
set bump_pitch 50.0
set bump_size 16.0
set bump_feed_step 4.0
set bank_macro_mw 3.0
set store_macro_mw 1.5
set ir_limit_pct 3.0
set ir_goal_pct 2.5
set clock_net_split 64           ;# ideal clock nets larger than this get a tree later

# SCAN
set scan_chain_count 16
set scan_clocks {clk_word clk_acc clk_sol ring_clk}
set synchronous_clocks {clk_word clk_acc clk_sol}
set scan_enable_port scan_en
set async_inputs {rst_n ring_rst_n}
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_L

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* SDF* ICG*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# REPORTS
set path_report_count 20
set placed_goal_share 0.05      ;# placed WNS may miss by this share of the period

# SPEED GRADE
# A speed grade's own settings file replaces the values that it sets.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
