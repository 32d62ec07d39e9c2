set input_db $::env(PNR_DIR)/8_detail_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $pnr_dir/reports

# The constraints carry the OCV derates and the setup uncertainty.
estimate_parasitics -placement

# AREA AND CELLS
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# TIMING PER CLOCK
set summary [open $pnr_dir/reports/placed_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}
note [format "core %.2f x %.2f um, cells %d (%.1f%% SLVT), cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cells [expr {100.0 * $slvt / $cells}] \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
note [format "%-10s %10s %10s %10s %10s %9s  %s" clock period_ps goal_ps wns_ps tns_ps failing result]
set misses 0
foreach clock {clk_word clk_acc clk_sol ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set goal [expr {-$placed_goal_share * $period}]
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  if {$failing == 0} {
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {[llength $worst] > 0} {
      set wns [get_property [lindex $worst 0] slack]
    }
  }
  set result [expr {$wns >= $goal ? "met" : "missed"}]
  if {$wns < $goal} {
    incr misses
  }
  note [format "%-10s %10.1f %10.1f %10.1f %10.1f %9d  %s" $clock $period $goal $wns $tns $failing $result]
}
close $summary

# PATHS
sta::redirect_file_begin $pnr_dir/reports/placed_timing.rpt
puts "WORST PATHS"
report_checks -path_delay max -group_path_count $path_report_count -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count $path_report_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
puts "\nCONSTRAINT CHECK"
check_setup -verbose
sta::redirect_file_end

if {$misses > 0} {
  puts "placed timing misses the goal on $misses clocks"
}
