source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER THE SCAN SWAP
# Every flop becomes its scan twin two stages later, so the outline is sized
# for the larger cell now.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The bank column sets the least core height: its banks, the gaps between
# them and a halo row band above and below.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set bank_pitch [expr {ceil(($bank_h + $bank_gap) / $macro_grid_y - 1e-6) * $macro_grid_y}]
set column_h [expr {($bank_rows - 1) * $bank_pitch + $bank_h}]
set min_core_h [expr {$column_h + 2 * ($macro_halo + $macro_grid_y)}]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_h [expr {max(sqrt($core_area), $min_core_h)}]
set core_h [expr {ceil($core_h / $macro_grid_y) * $macro_grid_y}]
if {$core_height ne {}} {
  if {$core_height < $min_core_h} {
    error "core height $core_height um is below the bank column's $min_core_h um"
  }
  set core_h $core_height
}
set core_w [expr {$core_area / $core_h}]
set core_w [expr {ceil($core_w / $macro_grid_x) * $macro_grid_x}]
puts [format "floorplan: %.3f x %.3f um at %.0f%% for this netlist" $core_w $core_h [expr {100 * $target_utilization}]]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_w core_h
  if {$core_h < $min_core_h} {
    error "frozen core height $core_h um is below the bank column's $min_core_h um"
  }
}
if {$core_w / $core_h > $max_aspect || $core_h / $core_w > $max_aspect} {
  error "core $core_w x $core_h um breaks the $max_aspect:1 aspect limit"
}

set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_w $core_h $die_w $die_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
save_stage 1_floorplan
