set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/5_4_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $pnr_dir/reports

# ANTENNAS
# The kit's LEF carries no antenna rules, so this normally finds nothing.
# A violation found is repaired and routed again.
set antennas [check_antennas -report_file $pnr_dir/reports/antenna.rpt]
puts "finish: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc $pnr_dir/reports/antenna_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
  puts "finish: [check_antennas] antenna violations after repair"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog -remove_cells $fill_cells $pnr_dir/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef

set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "finish: %d cells with taps, %.1f um2" $cells $area]
