set input_db $::env(PNR_DIR)/6_global_place.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# BLOCKED AREAS
# Macros with their halo, and the taps and end caps, which are already fixed.
# Globally placed cells are not obstacles: detailed placement moves them off
# the clusters later.
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Rows are cut around the macros wider than the halo where banks stand
# close, so a cluster must also lie on rows.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax]]
}

proc on_rows {x0 y0 x1 y1} {
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    set found 0
    foreach box $::row_boxes {
      lassign $box row_x0 row_y row_x1
      if {$row_y == $y && $row_x0 <= $x0 && $row_x1 >= $x1} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc inside_macro {x y} {
  foreach inst [find_macros {*}] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# CLUSTER MIX
# Two rows of cells, each row abutted. The tie cell drives every input.
set masters {}
set row_widths {0 0}
foreach entry $spare_mix {
  lassign $entry kind master count row
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "spare: no master $master"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend masters [list $kind$copy $lib_master $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$lib_master getWidth]}]
  }
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Both rows start after the tie cell, so the search must clear its width as
# well.
set cluster_width [expr {$cluster_width + [[$db findMaster $spare_tie] getWidth]}]

# SITES
# A cluster starts on the row nearest its point and at the site nearest its
# left edge, and moves row by row, then site by site, until both of its rows
# are clear.
proc cluster_origin {x y} {
  set width $::cluster_width
  set height [expr {2 * $::row_height}]
  set row0 [expr {round(($y - $::core_y0) / double($::row_height))}]
  set site0 [expr {round(($x - $width / 2 - $::core_x0) / double($::site_width))}]
  for {set reach 0} {$reach < 200} {incr reach} {
    foreach row_step [list 0 -$reach $reach] {
      foreach site_step [list 0 [expr {-8 * $reach}] [expr {8 * $reach}]] {
        set left [expr {$::core_x0 + ($site0 + $site_step) * $::site_width}]
        set bottom [expr {$::core_y0 + ($row0 + $row_step) * $::row_height}]
        if {$left < $::core_x0 || $bottom < $::core_y0 || $left + $width > $::core_x1 || $bottom + $height > $::core_y1} {
          continue
        }
        if {![overlaps $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
            && [on_rows $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]} {
          return [list $left $bottom]
        }
      }
    }
  }
  error "spare: no room for a cluster near [um $x] [um $y] um"
}

# CLUSTER POINTS
# An even grid over the core, with points on macros left out, then a finer
# grid over the placed extent of each unit of control logic.
set points {}
set columns [expr {int(ceil([um [expr {$core_x1 - $core_x0}]] / $spare_pitch))}]
set rows [expr {int(ceil([um [expr {$core_y1 - $core_y0}]] / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / double($columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($rows)}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
    if {![inside_macro $x $y]} {
      lappend points [list $x $y grid]
    }
  }
}

proc quantile {values share} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

set control_pitch [dbu [expr {$spare_pitch / 2.0}]]
foreach {unit patterns} $spare_control_units {
  set xs {}
  set ys {}
  foreach inst [find_insts $patterns] {
    lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    lappend ys [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "spare: no cells of $unit match $patterns"
  }
  set x0 [quantile $xs 0.1]
  set x1 [quantile $xs 0.9]
  set y0 [quantile $ys 0.1]
  set y1 [quantile $ys 0.9]
  set across [expr {max(1, int(ceil(($x1 - $x0) / double($control_pitch))))}]
  set up [expr {max(1, int(ceil(($y1 - $y0) / double($control_pitch))))}]
  set added 0
  for {set column 0} {$column < $across} {incr column} {
    for {set row 0} {$row < $up} {incr row} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($across))}]
      set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($up))}]
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $control_pitch / 2} {
          set near 1
          break
        }
      }
      if {!$near && ![inside_macro $x $y]} {
        lappend points [list $x $y $unit]
        incr added
      }
    }
  }
  puts [format "spare: %s spans %.1f by %.1f um, %d clusters added" $unit [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $added]
}

# REGISTERS
proc registers {} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDF* $name] && ![string match DFF* $name] || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

# Distance from each register to its nearest point, farthest first.
proc distances {points} {
  set result {}
  foreach register [registers] {
    lassign $register name x y
    set nearest 1e12
    foreach point $points {
      set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    lappend result [list $nearest $name $x $y]
  }
  return [lsort -real -decreasing -index 0 $result]
}

# COVER POINTS
# Grid points on a macro are left out, so a register beside a macro can lie
# beyond the reach of every point. Each register farther than spare_cover
# from every point, farthest first, gets a point of its own. spare_cover is
# below the reach, since placement moves the registers again.
proc cover_points {points} {
  set added {}
  foreach entry [distances $points] {
    lassign $entry nearest name x y
    if {$nearest <= [dbu $::spare_cover]} {
      break
    }
    set near 0
    foreach point [concat $points $added] {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= [dbu $::spare_cover]} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend added [list $x $y cover]
    }
  }
  return $added
}

set cover [cover_points $points]
puts [format "spare: %d clusters added for registers beyond %.1f um" [llength $cover] $spare_cover]
set points [concat $points $cover]

# CLUSTERS
# Every input is tied low, outputs stay open. The cells are fixed and marked
# dont_touch, so that legalisation, the clock tree and repair leave them.
set tie_master [$db findMaster $spare_tie]
set index 0
set cells 0
set area 0.0
set report [open $pnr_dir/reports/spare_cells.txt w]
puts $report "cluster\tx_um\ty_um\tplaced_for"
set ties {}
set pending $points
for {set round 0} {$round < 3 && [llength $pending] > 0} {incr round} {
  foreach point $pending {
    lassign $point x y reason
    lassign [cluster_origin $x $y] left bottom
    set prefix [format "%s%02d" $spare_prefix $index]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set cursor [list $left [expr {$left + [$tie_master getWidth]}]]
    set placed [list [list $tie 0 [lindex $cursor 0]]]
    lset cursor 0 [expr {[lindex $cursor 0] + [$tie_master getWidth]}]
    foreach entry $masters {
      lassign $entry name master row
      if {[$master isSequential]} {
        # The flop's site is held by a blockage until the clock tree is built
        # (spare_flops.tcl). With tied-off flops in place, the placement's
        # setup repair saw the divider gate's test enable 22 to 41 ps late
        # against its estimate of the tree to come, and stopped.
        set x_left [lindex $cursor $row]
        set y_row [expr {$bottom + $row * $row_height}]
        odb::dbBlockage_create $block $x_left $y_row [expr {$x_left + [$master getWidth]}] [expr {$y_row + $row_height}]
        lset cursor $row [expr {$x_left + [$master getWidth]}]
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend placed [list $inst $row [lindex $cursor $row]]
      lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
    }
    foreach entry $placed {
      lassign $entry inst row x_left
      set y_row [expr {$bottom + $row * $row_height}]
      if {![dict exists $row_orient $y_row]} {
        error "spare: no row at [um $y_row] um"
      }
      $inst setOrient [dict get $row_orient $y_row]
      $inst setLocation $x_left $y_row
      $inst setPlacementStatus FIRM
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      set master [$inst getMaster]
      incr cells
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    $tie_net setDoNotTouch 1
    lappend blocked [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + 2 * $row_height}]]
    puts $report [format "%s\t%.3f\t%.3f\t%s" $prefix [um $left] [um $bottom] $reason]
    set tie_box [$tie getBBox]
    lappend ties [list [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}] [expr {([$tie_box yMin] + [$tie_box yMax]) / 2}]]
    incr index
  }
  global_connect

  # PLACEMENT AGAIN
  # The design's cells are placed again from scratch around the fixed
  # clusters, so that no cell is pushed off a cluster by legalisation alone.
  # A register that still lies beyond spare_cover of every tie cell then gets
  # a cluster of its own, and legalisation makes room for it.
  if {$round == 0} {
    set_dont_use $dont_use_cells
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_placement -timing_driven -routability_driven -density $place_density
  } else {
    detailed_placement
  }
  set pending [lmap point [cover_points $ties] {lset point 2 cover_placed}]
  if {[llength $pending] > 0} {
    puts [format "spare: %d clusters added after placement round %d" [llength $pending] [expr {$round + 1}]]
  }
}
close $report
estimate_parasitics -placement
report_worst_slack -max

# REACH
# Distance from each register to the nearest tie cell, on the placement that
# the clusters were made for.
lassign [lindex [distances $ties] 0] worst worst_name
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
puts [format "spare: %d clusters, %d cells, %.1f um2 (%.2f%% of the core), pitch %.1f by %.1f um" \
  $index $cells $area [expr {100.0 * $area / $core_area}] [um $pitch_x] [um $pitch_y]]
puts [format "spare: farthest register %s, %.1f um from a cluster's tie cell" $worst_name [um $worst]]
if {[um $worst] > $spare_reach} {
  error "spare: register $worst_name is [format %.1f [um $worst]] um from a cluster, over $spare_reach um"
}
save_stage 6_spare_cells
