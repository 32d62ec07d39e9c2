set input_db $::env(PNR_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set y_mid [expr {($core_y0 + $core_y1) / 2.0}]

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Pins go on the tracks of the edge's layer, spread evenly from one
# coordinate to the other in the order given.
proc spread_pins {names side from to} {
  global die_w die_h pin_layer_h pin_layer_v
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $side {
      west  { set layer $pin_layer_h; set xy [list 0 $along] }
      east  { set layer $pin_layer_h; set xy [list $die_w $along] }
      south { set layer $pin_layer_v; set xy [list $along 0] }
      north { set layer $pin_layer_v; set xy [list $along $die_h] }
    }
    if {$layer eq $pin_layer_h} {
      set size {0.240 0.024}
    } else {
      set size {0.024 0.240}
    }
    place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# The word clock enters at mid-height, beside the divider. The sampler and the
# offset code sit just above it, the tap bus fills the rest in bit order.
spread_pins {rst_n clk_word} west [expr {$y_mid - 1.2}] $y_mid
set sampler [concat [bus_bits smp_strobe] [bus_bits smp_tag*] [bus_bits smp_data*] [bus_bits ofs_code*]]
spread_pins $sampler west [expr {$y_mid + 1.2}] [expr {$y_mid + 1.2 + 0.96 * ([llength $sampler] - 1)}]
set tap_bits [bus_bits tap_data*]
spread_pins [lrange $tap_bits 0 63] west [expr {$core_y0 + 1.0}] [expr {$y_mid - 3.0}]
spread_pins [lrange $tap_bits 64 127] west [expr {$y_mid + 3.0 + 0.96 * [llength $sampler]}] [expr {$core_y1 - 1.0}]

# EAST EDGE
spread_pins {trim_update trim_clk} east [expr {$y_mid - 0.96}] $y_mid
spread_pins [bus_bits trim_delay*] east [expr {$y_mid + 2.0}] [expr {$core_y1 - 2.0}]
spread_pins [lreverse [bus_bits trim_gain*]] east [expr {$core_y0 + 2.0}] [expr {$y_mid - 3.0}]

# NORTH EDGE
# The ring node sits above the sequencer in the east half.
set ring [concat [bus_bits ring_in_frame] [bus_bits ring_in_data*] {ring_rst_n ring_clk} \
  [bus_bits ring_out_data*] [bus_bits ring_out_frame]]
set ring_x [expr {$core_x0 + 0.75 * ($core_x1 - $core_x0)}]
spread_pins $ring north [expr {$ring_x - 9.0}] [expr {$ring_x + 9.0}]

# SOUTH EDGE
# Scan controls at the west end, near the clock root. Each chain's input and
# output pair shares one slot, so a chain can start and end in one stripe.
spread_pins {scan_clk scan_mode scan_en} south [expr {$core_x0 + 1.0}] [expr {$core_x0 + 3.0}]
set slot_w [expr {($core_x1 - $core_x0 - 6.0) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$core_x0 + 6.0 + ($chain + 0.5) * $slot_w}]
  spread_pins [list scan_in\[$chain\] scan_out\[$chain\]] south [expr {$x - 0.48}] [expr {$x + 0.48}]
}

# UNPLACED PINS
set missing {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins without a place: $missing"
}
save_stage 2_pins
