set ::clock_tree_built 1
set input_db $::env(BASE_DIR)/6_final.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $pnr_dir/reports

proc single_inst {pattern} {
  set found [find_insts [list $pattern]]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# BASE NETLIST
# The settle counter's two registers are read through QN. The base decodes
# "settled" as count 2 in one AND2 of QN of bit 0 and an inverter of QN of
# bit 1. The count advances on inc = A & B, where A and B each reach the
# counter's next state through an AO21 (bit 0: inc | count[0]) and an AND3
# (inc & count[0]), and bit 0's AND4 takes "not settled" from an inverter.
set count0 [single_inst {u_ring.settle_copies\\\[0\\\]$*}]
set count1 [single_inst {u_ring.settle_copies\\\[1\\\]$*}]
set count0_n [pin_net $count0 QN]
set count1_n [pin_net $count1 QN]

set settled2_gate ""
foreach iterm [loads_of $count0_n] {
  set inst [$iterm getInst]
  if {![string match AND2* [master_of $inst]]} {
    continue
  }
  set other [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  set inverter [driver_of $other]
  if {[string match INV* [master_of $inverter]] && [[pin_net $inverter A] getName] eq [$count1_n getName]} {
    expect {$settled2_gate eq ""} "two gates decode count 2"
    set settled2_gate $inst
  }
}
expect {$settled2_gate ne ""} "no AND2 decodes count 2"
set settled2 [pin_net $settled2_gate Y]

set next0_gate [driver_of [pin_net $count0 D]]
expect {[string match AND4* [master_of $next0_gate]]} "bit 0's next state comes from [master_of $next0_gate]"
set not_settled_pin ""
set advance_or ""
foreach pin {A B C D} {
  set source [driver_of [pin_net $next0_gate $pin]]
  if {[string match INV* [master_of $source]] && [[pin_net $source A] getName] eq [$settled2 getName]} {
    set not_settled_pin [$next0_gate findITerm $pin]
  }
  if {[string match AO21* [master_of $source]]} {
    set advance_or $source
  }
}
expect {$not_settled_pin ne ""} "bit 0's AND4 has no input from an inverter of count 2"
expect {$advance_or ne ""} "bit 0's AND4 has no AO21 input"
set advance_or_net [pin_net $advance_or Y]

# B of the increment is the input that the AO21 and the AND3 share beside A.
set advance_and ""
foreach iterm [loads_of [pin_net $advance_or A1]] {
  set inst [$iterm getInst]
  if {[string match AND3* [master_of $inst]]} {
    set advance_and $inst
  }
}
expect {$advance_and ne ""} "no AND3 shares the increment with [$advance_or getName]"
set inc_b [pin_net $advance_or A2]
set and_b_pin ""
foreach pin {A B C} {
  if {[[pin_net $advance_and $pin] getName] eq [$inc_b getName]} {
    set and_b_pin [$advance_and findITerm $pin]
  }
}
expect {$and_b_pin ne ""} "[$advance_and getName] does not take [$inc_b getName]"
puts "eco: count 2 decoded by [$settled2_gate getName], increment on [[pin_net $advance_or A1] getName] and [$inc_b getName]"

# The holding registers' write enable is the AND4 on A of the increment
# (the idle handshake) whose loads reach the holding registers' D pins or
# clock gates within two gates.
proc reaches_holding {net depth} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match {u_ring.hold_*} [$inst getName]]} {
      return 1
    }
    if {$depth > 0 && ![[$inst getMaster] isSequential]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_holding [$out getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set holding_gate ""
foreach iterm [loads_of [pin_net $advance_or A1]] {
  set inst [$iterm getInst]
  if {[string match AND4* [master_of $inst]] && [reaches_holding [pin_net $inst Y] 2]} {
    expect {$holding_gate eq ""} "two AND4 gates on the idle handshake reach the holding registers"
    set holding_gate $inst
  }
}
expect {$holding_gate ne ""} "no AND4 on the idle handshake reaches the holding registers"
set holding_write [pin_net $holding_gate Y]

# Input D of that AND4 comes from an inverter, whose input is gated instead:
# D = NOR2(not settled3, inverter input) = input D & settled3.
set holding_pin [$holding_gate findITerm D]
set holding_inverter [driver_of [$holding_pin getNet]]
expect {[string match INV* [master_of $holding_inverter]]} "input D of [$holding_gate getName] comes from [master_of $holding_inverter]"
set holding_input_n [pin_net $holding_inverter A]
puts "eco: holding write enable [$holding_write getName] from [$holding_gate getName], [llength [loads_of $holding_write]] loads"

# SPARES
# For each gate of the change, the nearest unused spare of its kind to the
# logic that it joins. A spare is unused while every input is on its
# cluster's tie net and its output is open.
proc unused {inst} {
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match ${::spare_prefix}*_tie_low [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind target taken} {
  lassign [$target getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [find_insts [list ${::spare_prefix}*_${kind}*]] {
    if {$inst in $taken || ![unused $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  expect {$best ne ""} "no unused spare $kind left"
  puts [format "eco: %s for [$target getName], %.1f um away" [$best getName] [expr {$best_distance / double($::dbu)}]]
  return $best
}

set best {}
foreach {kind target} [list nor2_ $count0 inv_ $count0 ao21_ $advance_or nor2_ $holding_gate] {
  lappend best [nearest_spare $kind $target $best]
}
lassign $best settled3_gate invert_gate inc_gate holding_and

# CHANGE
# settled3 = NOR2(QN0, QN1) takes the loads of count 2, the increment is
# gated off once settled (AO21 with its B left tied low is an AND2), and
# bit 0's AND4 repeats its AO21 input in place of "not settled", since the
# count now holds at 3 through the gated increment. The holding write enable
# is gated by settled3 on one input of its AND4, through a second NOR2, so
# the enable's own net and its eight loads keep their wires.
proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set touched [list $count0_n $count1_n $settled2 $inc_b $advance_or_net [$not_settled_pin getNet] \
  [$holding_pin getNet] $holding_input_n]
foreach inst $best {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched [$iterm getNet]
    }
  }
}

set settled3 [odb::dbNet_create $block eco_settled3]
set not_settled3 [odb::dbNet_create $block eco_not_settled3]
set inc_gated [odb::dbNet_create $block eco_inc_gated]
set holding_gated [odb::dbNet_create $block eco_holding_write]
lappend touched $settled3 $not_settled3 $inc_gated $holding_gated

# A used spare is logic from now on, so it and its tie net lose dont_touch.
foreach inst $best {
  $inst setDoNotTouch 0
}
set tie_nets {}
foreach net $touched {
  if {[string match ${spare_prefix}*_tie_low [$net getName]]} {
    lappend tie_nets $net
  }
}
set tie_nets [lsort -unique $tie_nets]
foreach net $tie_nets {
  $net setDoNotTouch 0
}

set eco_layers {M2 M3}
set_routing_layers -signal [join $eco_layers -]
global_route -start_incremental

set loads2 [loads_of $settled2]
expect {[llength $loads2] == 3} "count 2 has [llength $loads2] loads, expected three"
foreach iterm $loads2 {
  rewire $iterm $settled3
}
rewire [$settled3_gate findITerm A] $count0_n
rewire [$settled3_gate findITerm B] $count1_n
[$settled3_gate findITerm Y] connect $settled3
rewire [$invert_gate findITerm A] $settled3
[$invert_gate findITerm Y] connect $not_settled3
rewire [$inc_gate findITerm A1] $inc_b
rewire [$inc_gate findITerm A2] $not_settled3
[$inc_gate findITerm Y] connect $inc_gated
rewire [$advance_or findITerm A2] $inc_gated
rewire $and_b_pin $inc_gated
rewire $not_settled_pin $advance_or_net
rewire [$holding_and findITerm A] $not_settled3
rewire [$holding_and findITerm B] $holding_input_n
[$holding_and findITerm Y] connect $holding_gated
rewire $holding_pin $holding_gated

foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires. Their guides keep to the
# two lowest signal layers, so the change stays in as few masks as the fix
# allows. The detailed router needs every signal layer to reach the
# register files' pins, which it checks. Routed first and without timing,
# the touched nets keep to their guides' layers.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted: [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_eco.rpt
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -first_nets [lmap net $touched {$net getName}] -no_timing -verbose 1

set antennas [check_antennas -report_file $pnr_dir/reports/antenna.rpt]
puts "eco: $antennas antenna violations after routing"
if {$antennas > 0} {
  error "eco: antenna violations, and a metal-only change may not add diodes"
}

# FINAL VIEWS
save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog -remove_cells $fill_cells $pnr_dir/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
