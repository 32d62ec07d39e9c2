set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/6_final.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set views $::env(VIEWS)
set top [[ord::get_db_block] getName]

# TIMING MODEL
# The models are written on the hand-off SPEF, the extraction that sign-off
# times, not on the router's own SPEF.
if {"liberty" in $views} {
  read_spef $::env(SPEF)
  write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
  puts "handoff: ${top}_$corner.lib"
}

# ABSTRACT
# Every routing layer is covered as an obstruction, so the block can only be
# reached at its pins.
if {"lef" in $views} {
  # M8 supply pins
  # The power grid gives VDD and VSS pins on M9 alone, and the lane connects
  # on M8 too. Each M8 strap of the two nets becomes a pin shape here, in
  # this session only, since the database is never written back.
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set straps 0
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    if {$straps == 0} {
      error "handoff: $supply has no M8 strap"
    }
    puts "handoff: $supply pins on $straps M8 straps"
  }

  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  puts "handoff: $top.lef"
}

# NETLISTS
# The fillers hold no devices and are left out of both netlists.
if {"netlist" in $views} {
  write_verilog -remove_cells $fill_cells $handoff_dir/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${top}_power.v
  puts "handoff: $top.v ${top}_power.v"
}
