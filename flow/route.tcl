set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/5_3_hold_shift_ff.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $pnr_dir/reports

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1

save_stage 5_4_route
