set input_db $::env(PNR_DIR)/8_detail_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $pnr_dir/reports

# The platform leaves M8 and M9 without resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELL AND MACRO POWER
# No workload activity exists at placement, so every net toggles in one
# cycle of ten and the macros draw the figures of the specification.
estimate_parasitics -placement
set_power_activity -global -activity 0.1

# Before the tree is built, the clock roots and the divider gates drive a
# whole domain through one ideal net, and that switching power would land in
# one cell. Drivers of clock nets with more than clock_net_split loads are
# therefore set to no power here and their computed power is reported, since
# the tree spreads it over buffers beside the registers.
set clock_drivers {}
set candidates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}
foreach port {clk_word ring_clk scan_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend candidates [$iterm getInst]
  }
}
foreach inst [lsort -unique $candidates] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] > $clock_net_split} {
      lappend clock_drivers $inst
    }
  }
}
sta::redirect_file_begin $pnr_dir/reports/clock_driver_power.txt
report_power -instances [lmap inst $clock_drivers {sta::db_inst_to_sta $inst}]
sta::redirect_file_end
foreach inst $clock_drivers {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
foreach inst [find_macros $bank_pattern] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_macro_mw * 1e-3}]
}
foreach inst [find_macros [list $spectrum_pattern $normal_pattern]] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$store_macro_mw * 1e-3}]
}

# BUMPS
# Each rail has a bump every 50 um in x and y, the two rails staggered by half
# a pitch and centred on the core. One more pair sits over the bank columns,
# and lattice bumps that would touch it are dropped.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]

set banks [find_macros $bank_pattern]
set west_banks [lmap inst $banks {expr {[$inst getOrient] eq "MY" ? $inst : [continue]}}]
set east_banks [lmap inst $banks {expr {[$inst getOrient] eq "R0" ? $inst : [continue]}}]
proc column_x {insts} {
  global dbu
  set box [[lindex $insts 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set cluster_pair [list [list VDD [column_x $west_banks] $center_y] [list VSS [column_x $east_banks] $center_y]]

set bumps $cluster_pair
foreach {net shift} {VDD 0.0 VSS 0.5} {
  for {set i -4} {$i <= 4} {incr i} {
    for {set j -4} {$j <= 4} {incr j} {
      set x [expr {$center_x + ($i + $shift) * $bump_pitch}]
      set y [expr {$center_y + ($j + $shift) * $bump_pitch}]
      if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} {
        continue
      }
      set clear 1
      foreach pair $cluster_pair {
        if {abs($x - [lindex $pair 1]) < $bump_size && abs($y - [lindex $pair 2]) < $bump_size} {
          set clear 0
        }
      }
      if {$clear} {
        lappend bumps [list $net $x $y]
      }
    }
  }
}

# FEED POINTS
# A bump is modelled as points on the M9 straps of its own rail that lie
# under its footprint, one every few microns along each strap.
proc m9_straps {net_name} {
  global block dbu
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}] \
          [expr {([$wire xMax] - [$wire xMin]) / double($dbu)}]]
      }
    }
  }
  return $straps
}

set half [expr {$bump_size / 2.0}]
set points [dict create VDD {} VSS {}]
set bump_table {}
foreach bump $bumps {
  lassign $bump net x y
  set count 0
  foreach strap [m9_straps $net] {
    lassign $strap strap_x strap_y0 strap_y1 strap_w
    if {abs($strap_x - $x) > $half} {
      continue
    }
    for {set along [expr {$y - $half}]} {$along <= $y + $half + 1e-6} {set along [expr {$along + $bump_feed_step}]} {
      if {$along >= $strap_y0 && $along <= $strap_y1} {
        dict lappend points $net [list $strap_x $along $strap_w]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "bump of $net at ($x, $y) lands on none of its straps"
  }
  lappend bump_table [list $net $x $y $count]
}

# ANALYSIS
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]   ;# the corner's own supply
set feed_file [open $pnr_dir/reports/feed_points.toml w]
set worst_pct 0.0
foreach net {VDD VSS} {
  set source_file $pnr_dir/reports/$net.vsrc
  set handle [open $source_file w]
  foreach point [dict get $points $net] {
    lassign $point x y width
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $handle
  puts $feed_file "sources.$net = \["
  foreach point [dict get $points $net] {
    puts $feed_file [format "  \[\"M9\", %.3f, %.3f\]," [lindex $point 0] [lindex $point 1]]
  }
  puts $feed_file "\]"

  analyze_power_grid -net $net -vsrc $source_file -voltage_file $pnr_dir/reports/$net.voltage.csv

  set handle [open $pnr_dir/reports/$net.voltage.csv]
  set worst 0.0
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "ir drop: %s worst %.2f mV, %.2f%% of %.2f V (goal %.1f%%, limit %.1f%%)" \
    $net [expr {1000.0 * $worst}] $pct $supply $ir_goal_pct $ir_limit_pct]
}
close $feed_file

set handle [open $pnr_dir/reports/bumps.txt w]
foreach bump $bump_table {
  puts $handle [format "%s %.3f %.3f %d" {*}$bump]
}
close $handle
puts "ir drop: [llength $bumps] bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
if {$worst_pct > $ir_goal_pct} {
  puts "ir drop: above the placement goal"
}
