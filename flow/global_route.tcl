set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/4_5_repair_shift_ff.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $pnr_dir/reports

# BANK PIN EDGE
# The banks of the east column face west, and their pin edge falls on an
# M5 track. The router then drops V4 vias onto the pins, and the M4 around
# each via reaches the bank's own M4 supply rails, which start 48 nm inside
# the edge (1,300 spacing faults in the first route). A thin M5 and V4
# blockage just inside that edge makes the router climb outside the bank.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach bank [find_macros $bank_pattern] {
  if {[$bank getOrient] ne "R0"} {
    continue
  }
  set box [$bank getBBox]
  foreach layer {M5 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] \
      [expr {[$box xMin] + round($bank_edge_blockage * $dbu)}] [$box yMax]
  }
}

# GLOBAL ROUTE
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Setup at SS. Hold at FF follows in two stages of its own.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts "route global: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps at $corner"
report_tns
save_stage 5_1_global_route
