set input_db $::env(PNR_DIR)/7_scan_stitch.odb
source [file join [file dirname [info script]] load.tcl]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The scan cells go in at their groups' centres; an incremental pass spreads
# them before repair.
global_placement -timing_driven -routability_driven -density $place_density -incremental

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
save_stage 8_detail_place
write_def $pnr_dir/fulnek_txcal_placed.def
write_verilog $pnr_dir/fulnek_txcal_placed.v
