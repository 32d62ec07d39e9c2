set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/4_1_cts.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# SLOTS
# Each cluster keeps its flop's site under a blockage, at the place that the
# cluster's mix gives it beside the tie cell.
set slots {}
set offsets {0 0}
foreach entry $spare_mix {
  lassign $entry kind master_name count row
  set master [$db findMaster $master_name]
  for {set copy 0} {$copy < $count} {incr copy} {
    if {[$master isSequential]} {
      lappend slots [list $kind$copy $master $row [lindex $offsets $row]]
    }
    lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
  }
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict set blockages "[$box xMin] [$box yMin]" $blockage
}

set flops 0
foreach tie [find_insts [list ${spare_prefix}*_tie]] {
  set prefix [string range [$tie getName] 0 end-4]
  set tie_net [[$tie findITerm L] getNet]
  lassign [$tie getLocation] left bottom
  set tie_width [[$tie getMaster] getWidth]
  foreach slot $slots {
    lassign $slot name master row offset
    set x_left [expr {$left + $tie_width + $offset}]
    set y_row [expr {$bottom + $row * $row_height}]
    if {![dict exists $blockages "$x_left $y_row"]} {
      error "spare: no held site for ${prefix}_$name at [expr {$x_left / double($dbu)}] [expr {$y_row / double($dbu)}] um"
    }
    odb::dbBlockage_destroy [dict get $blockages "$x_left $y_row"]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $tie_net setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $tie_net setDoNotTouch 1
    $inst setOrient [dict get $row_orient $y_row]
    $inst setLocation $x_left $y_row
    $inst setPlacementStatus FIRM
    incr flops
  }
}
global_connect
check_placement -verbose
puts "spare: $flops flops placed after the clock tree"
save_stage 4_1_spare_flops
