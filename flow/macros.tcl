set input_db $::env(PNR_DIR)/2_pins.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set y_mid [expr {($core_y0 + $core_y1) / 2.0}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_on_grid {inst x y orient} {
  global macro_grid_x macro_grid_y
  place_macro -macro_name [$inst getName] -location [list [snap $x $macro_grid_x] [snap $y $macro_grid_y]] \
    -orientation $orient -exact
}

# WEST STRIP
# Wide enough for capture, sweep and clock logic at a moderate density.
set west_area 0.0
foreach inst [find_insts $west_strip_patterns] {
  set master [$inst getMaster]
  set west_area [expr {$west_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set west_strip [expr {max($west_strip_min, $west_area / ($core_h * $west_strip_density))}]

# BANK COLUMNS
# The banks stand in pairs of columns. The west column of a pair is mirrored
# so that its pins face the pair's channel, and the east column is in R0.
# Bank b of a pair of four-bank columns takes row b mod 4 of column b / 4,
# and with more pairs the next eight indices fill the next pair.
set banks [find_macros $bank_pattern]
if {[llength $banks] != 8 || 2 * $bank_rows * $bank_pairs != 8} {
  error "[llength $banks] banks for $bank_pairs pairs of $bank_rows-bank columns"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set bank_pitch [expr {ceil(($bank_h + $bank_gap) / $macro_grid_y - 1e-6) * $macro_grid_y}]
set column_h [expr {($bank_rows - 1) * $bank_pitch + $bank_h}]
set column_y [expr {$y_mid - $column_h / 2.0}]
set west_x [expr {$core_x0 + $west_strip + $macro_halo}]
set pair_w [expr {2 * $bank_w + $bank_channel}]
set column_xs {}
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
  set pair_x [expr {[snap $west_x $macro_grid_x] + $pair * ($pair_w + $pair_gap)}]
  lappend column_xs $pair_x [expr {$pair_x + $bank_w + $bank_channel}]
}

foreach inst $banks {
  regexp {u_bank_([0-7])} [$inst getName] -> index
  set column [expr {$index / $bank_rows}]
  set row [expr {$index % $bank_rows}]
  set y [expr {$column_y + $row * $bank_pitch}]
  place_on_grid $inst [lindex $column_xs $column] $y [expr {$column % 2 ? "R0" : "MY"}]
}
set cluster_x1 [expr {[snap [lindex $column_xs end] $macro_grid_x] + $bank_w}]

# STORES
# Both stores turn their pin edge west: the spectrum store towards the
# deconvolution, the normal store towards the equation lanes. In a row they
# stand at mid-height, one after the other; in a column they stand east of
# the banks, the spectrum store level with the upper bank row.
set spectrum [find_macros $spectrum_pattern]
set normal [find_macros $normal_pattern]
if {[llength $spectrum] != 1 || [llength $normal] != 1} {
  error "expected one spectrum store and one normal store"
}
set store_master [$spectrum getMaster]
set store_w [expr {[$store_master getWidth] / double($dbu)}]
set store_h [expr {[$store_master getHeight] / double($dbu)}]
if {$store_arrangement eq "row"} {
  set spectrum_x [expr {max($core_x0 + 0.5 * $core_w, $cluster_x1 + 2 * $macro_halo + 10.0)}]
  place_on_grid $spectrum $spectrum_x [expr {$y_mid - $store_h / 2.0}] R0
  set normal_x [expr {max($core_x0 + 0.75 * $core_w, $spectrum_x + $store_w + 2 * $macro_halo + 10.0)}]
  place_on_grid $normal $normal_x [expr {$y_mid - $store_h / 2.0}] R0
} else {
  set store_x [expr {$cluster_x1 + 2 * $macro_halo + $store_gap}]
  set row_offset [expr {($bank_h - $store_h) / 2.0}]
  place_on_grid $spectrum $store_x [expr {$column_y + ($bank_rows - 1) * $bank_pitch + $row_offset}] R0
  place_on_grid $normal $store_x [expr {$column_y + $row_offset}] R0
}

set macros [concat $banks $spectrum $normal]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[$box xMax] > [$core xMax] - $macro_halo * $dbu || [$box yMax] > [$core yMax] - $macro_halo * $dbu
      || [$box yMin] < [$core yMin] + $macro_halo * $dbu} {
    error "[$inst getName] with its halo does not fit in the core"
  }
  $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut a halo width around every macro, which is the keep-out. Above
# and below, the halo grows to half the gap between banks, so that no sliver of
# rows is left between two banks of a column.
set halo_y [expr {max($macro_halo, ($bank_pitch - $bank_h) / 2.0)}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $halo_y

# CLOCK ROOTS
# The scan clock muxes and the divider gates are fixed beside their clock
# pins. Left free, the divider gates would be pulled to the middle of their
# registers and lengthen the shared part of the tree.
proc fix_beside_pin {insts pin_name} {
  global block dbu
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst $insts {
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set distance_y [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target_y)}]
      if {$best ne {} && $distance_y >= [lindex $best 0]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set site [$row getSpacing]
      set x [expr {max([$row_box xMin], min([$row_box xMax] - $width, $target_x))}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      for {set step 0} {$step < 400} {incr step} {
        set trial [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
        if {$trial < [$row_box xMin] || $trial + $width > [$row_box xMax]} {
          continue
        }
        set blocked 0
        foreach other [$block getInsts] {
          if {[$other getPlacementStatus] in {NONE UNPLACED}} {
            continue
          }
          set box [$other getBBox]
          if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]
              && [$box xMax] > $trial && [$box xMin] < $trial + $width} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          set best [list $distance_y $trial [$row_box yMin] [$row getOrient]]
          break
        }
      }
    }
    if {$best eq {}} {
      error "no free site for [$inst getName] beside $pin_name"
    }
    $inst setOrient [lindex $best 3]
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus FIRM
  }
}

proc clock_root_cells {port_name} {
  set roots {}
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  return [lsort -unique $roots]
}

set word_roots [clock_root_cells clk_word]
set divider_gates {}
foreach root $word_roots {
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match ICG* [[[$load getInst] getMaster] getName]]
          && [string match u_clock_reset* [[$load getInst] getName]]} {
        lappend divider_gates [$load getInst]
      }
    }
  }
}
set divider_gates [lsort -unique $divider_gates]
if {[llength $word_roots] == 0 || [llength $divider_gates] != 2} {
  error "clock root: [llength $word_roots] cells on clk_word, [llength $divider_gates] divider gates"
}
fix_beside_pin [concat $word_roots $divider_gates] clk_word
fix_beside_pin [clock_root_cells ring_clk] ring_clk

puts [format "macros: west strip %.2f um, bank columns at x %s, column %.2f um from y %.3f" \
  $west_strip [join [lmap x $column_xs {format %.3f [snap $x $macro_grid_x]}] " and "] $column_h [snap $column_y $macro_grid_y]]
puts "macros: clock root [join [lmap inst [concat $word_roots $divider_gates] {$inst getName}] {, }]"
save_stage 3_macros
