set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
set input_db $::env(PNR_DIR)/6_final.odb
source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
read_spef $pnr_dir/6_final.spef
file mkdir $pnr_dir/reports

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# SLACK
set failing {}
foreach check {max min} {
  set count 0
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr count
    set total [expr {$total + [get_property $path_end slack]}]
  }
  lappend failing $count [format %.1f $total]
}
lassign $failing setup_count setup_tns hold_count hold_tns
puts "timing $mode $corner: setup WNS [picoseconds [sta::worst_slack_cmd max]] ps TNS $setup_tns ps ($setup_count failing),\
 hold WNS [picoseconds [sta::worst_slack_cmd min]] ps TNS $hold_tns ps ($hold_count failing)"

sta::redirect_file_begin $pnr_dir/reports/final_${mode}_$corner.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
