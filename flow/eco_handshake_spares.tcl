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

# Scan pins are never rewired, so they are not counted as loads.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc loads_of_kind {net pattern} {
  set found {}
  foreach iterm [loads_of $net] {
    if {[string match $pattern [master_of [$iterm getInst]]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc other_input {inst net} {
  set others {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
      lappend others [$iterm getNet]
    }
  }
  expect {[llength $others] == 1} "[$inst getName] has [llength $others] inputs beside [$net getName], expected one"
  return [lindex $others 0]
}

proc pins_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The output of the single inverter on a register's QN.
proc true_output {register} {
  set inverted [pin_net $register QN]
  set inverters [loads_of_kind $inverted INV*]
  expect {[llength $inverters] == 1} "[$register getName] QN has [llength $inverters] inverters, expected one"
  return [pin_net [[lindex $inverters 0] getInst] Y]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.2f, %.2f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# SNAPSHOT LOAD, CORE SIDE
# The load condition is one AND2 of QN of snap_req and QN of the acknowledge
# synchronizer. It feeds the root of the hold tree (an OR2 with the positive
# core reset), the root of the load tree (an AND2 with QN of the reset), and
# a few snapshot bits whose AO32 takes it directly.
set request_reg [single_inst {u_ring.snap_req$*}]
set ack_reg [single_inst {u_ring.u_snap_ack_sync.stage_2$*}]
set reset_reg [single_inst {u_clock_reset.rst_sol$*}]
set ready_reg [single_inst {u_clock_reset.core_ready$*}]
set request_n [pin_net $request_reg QN]
set ack_n [pin_net $ack_reg QN]
set reset_n [pin_net $reset_reg QN]
set request [true_output $request_reg]

set load_pin ""
foreach iterm [loads_of_kind $request_n AND2*] {
  if {[[other_input [$iterm getInst] $request_n] getName] eq [$ack_n getName]} {
    expect {$load_pin eq ""} "two AND2 gates of snap_req and its acknowledge"
    set load_pin $iterm
  }
}
expect {$load_pin ne ""} "no AND2 of snap_req and its acknowledge"
set load_gate [$load_pin getInst]
set load [pin_net $load_gate Y]

set hold_root ""
set gate_root ""
set direct_loads {}
foreach iterm [loads_of $load] {
  set inst [$iterm getInst]
  set master [master_of $inst]
  if {[string match OR2* $master]} {
    set other [other_input $inst $load]
    set source [driver_of $other]
    expect {[string match INV* [master_of $source]] && [[pin_net $source A] getName] eq [$reset_n getName]} \
      "[$inst getName] ORs the load with [$other getName], not with the core reset"
    expect {$hold_root eq ""} "two OR2 gates on the load"
    set hold_root $inst
    set reset $other
  } elseif {[string match AND2* $master]} {
    expect {[[other_input $inst $load] getName] eq [$reset_n getName]} "[$inst getName] does not gate the load with the core reset"
    expect {$gate_root eq ""} "two AND2 gates on the load"
    set gate_root $inst
  } elseif {[string match AO32* $master]} {
    lappend direct_loads $inst
  } else {
    error "eco: the load drives [$inst getName] ($master)"
  }
}
expect {$hold_root ne "" && $gate_root ne ""} "the load has no hold or no load tree root"
set hold_pin [lindex [pins_on $hold_root $reset] 0]
set load_tree [pin_net $gate_root Y]

# Every snapshot bit reads the hold tree, and the load tree or the load, and
# nothing else reads them, so the change reaches the snapshot alone.
set hold_nets {}
foreach iterm [loads_of [pin_net $hold_root Y]] {
  expect {[string match INV* [master_of [$iterm getInst]]]} "the hold tree drives [[$iterm getInst] getName]"
  lappend hold_nets [[pin_net [$iterm getInst] Y] getName]
}
set gate_nets [list [$load_tree getName] [$load getName]]
for {set index 0} {$index < [llength $gate_nets]} {incr index} {
  set net [$block findNet [lindex $gate_nets $index]]
  foreach iterm [loads_of_kind $net BUF*] {
    lappend gate_nets [[pin_net [$iterm getInst] Y] getName]
  }
}

proc snapshot_gate {inst} {
  set loads [loads_of [pin_net $inst Y]]
  if {[llength $loads] != 1} {
    return 0
  }
  set iterm [lindex $loads 0]
  return [expr {[[$iterm getMTerm] getName] eq "D" && [string match {u_ring.snapshot\\\[*} [[$iterm getInst] getName]]}]
}

set snapshot_count 0
foreach register [find_insts [list {u_ring.snapshot\\\[*}]] {
  set gate [driver_of [pin_net $register D]]
  set reads_hold 0
  set reads_load 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getNet] getName]
    incr reads_hold [expr {$name in $hold_nets}]
    incr reads_load [expr {$name in $gate_nets}]
  }
  expect {$reads_hold == 1 && $reads_load >= 1} "[$register getName] loads through [master_of $gate], not the snapshot's hold and load trees"
  incr snapshot_count
}
foreach name [concat $hold_nets $gate_nets] {
  foreach iterm [loads_of [$block findNet $name]] {
    set inst [$iterm getInst]
    if {[$inst getName] in [list [$hold_root getName] [$gate_root getName]] || \
        ([string match BUF* [master_of $inst]] && [[pin_net $inst Y] getName] in $gate_nets)} {
      continue
    }
    expect {[snapshot_gate $inst]} "$name also drives [$inst getName], which loads no snapshot bit"
  }
}
puts "eco: load [$load getName] from [$load_gate getName], hold root [$hold_root getName], load root [$gate_root getName], [llength $direct_loads] bits on the load, $snapshot_count snapshot bits"

# snap_req's next state is AND2(QN of the acknowledge, QN of the reset).
set next_gate [driver_of [pin_net $request_reg D]]
expect {[string match AND2* [master_of $next_gate]]} "snap_req's next state comes from [master_of $next_gate]"
set next_ack_pin [lindex [pins_on $next_gate $ack_n] 0]
expect {$next_ack_pin ne ""} "[$next_gate getName] does not take the acknowledge"

# core_ready leaves the word clock domain through an inverter and a buffer
# chain to the ring synchronizer. The spares take it from the net of that
# chain nearest to the load gate, so the long net from the word clock side
# keeps its wires. The net into the synchronizer's first stage is left out.
set ready_nets [list [true_output $ready_reg]]
for {set index 0} {$index < [llength $ready_nets]} {incr index} {
  foreach iterm [loads_of_kind [lindex $ready_nets $index] BUF*] {
    lappend ready_nets [pin_net [$iterm getInst] Y]
  }
}
lassign [$load_gate getLocation] load_x load_y
set ready ""
foreach net $ready_nets {
  set registered 0
  foreach iterm [loads_of $net] {
    incr registered [[[$iterm getInst] getMaster] isSequential]
  }
  if {$registered} {
    continue
  }
  lassign [[driver_of $net] getLocation] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$ready eq "" || $distance < $ready_distance} {
    set ready $net
    set ready_distance $distance
  }
}
puts [format "eco: core_ready taken from %s, driven by %s %.1f um from the load gate" [$ready getName] \
  [[driver_of $ready] getName] [expr {$ready_distance / double($dbu)}]]

# SNAPSHOT REQUEST, RING SIDE
# The synchronized request reaches its functional loads through one
# inverter on QN of the second stage.
set request_sync [single_inst {u_ring.u_snap_req_sync.stage_2$*}]
set ready_sync_reg [single_inst {u_ring.u_core_ready_sync.stage_2$*}]
set request_sync_n [pin_net $request_sync QN]
set ready_sync_n [pin_net $ready_sync_reg QN]
expect {[llength [loads_of $request_sync_n]] == 1} "QN of the request synchronizer has [llength [loads_of $request_sync_n]] loads, expected its inverter"
set request_sync_true [true_output $request_sync]
set ready_sync [true_output $ready_sync_reg]
set request_loads [loads_of $request_sync_true]
expect {[llength $request_loads] > 0} "the synchronized request has no loads"

# SETTLE COUNT AND CORE_READY
# After the first ECO, bit 0's AND4 takes the increment gate's output on two
# pins, and bit 1 comes from one AO33 that drives its D alone.
set count0 [single_inst {u_ring.settle_copies\\\[0\\\]$*}]
set count1 [single_inst {u_ring.settle_copies\\\[1\\\]$*}]
set next0_gate [driver_of [pin_net $count0 D]]
expect {[string match AND4* [master_of $next0_gate]]} "bit 0's next state comes from [master_of $next0_gate]"
set repeated_pin ""
foreach iterm [$next0_gate getITerms] {
  if {[$iterm isInputSignal] && [llength [pins_on $next0_gate [$iterm getNet]]] == 2} {
    set repeated_pin $iterm
  }
}
expect {$repeated_pin ne ""} "[$next0_gate getName] has no repeated input"
set repeated [$repeated_pin getNet]
set next1 [pin_net $count1 D]
set next1_gate [driver_of $next1]
expect {[string match AO33* [master_of $next1_gate]]} "bit 1's next state comes from [master_of $next1_gate]"
expect {[llength [loads_of $next1]] == 1} "bit 1's next state has [llength [loads_of $next1]] loads"

set frozen_reg [single_inst {u_ring.frozen_core_ready$*}]
set frozen_gate [driver_of [pin_net $frozen_reg D]]
expect {[string match AO32* [master_of $frozen_gate]]} "frozen_core_ready loads through [master_of $frozen_gate]"
set frozen_ready_pins [pins_on $frozen_gate $ready_sync]
expect {[llength $frozen_ready_pins] == 1} "[$frozen_gate getName] takes the synchronized core_ready on [llength $frozen_ready_pins] pins"
set frozen_ready_pin [lindex $frozen_ready_pins 0]

set not_settled3 [$block findNet eco_not_settled3]
expect {$not_settled3 ne "NULL"} "no net eco_not_settled3 from the first ECO"
expect {[string match ${spare_prefix}* [[driver_of $not_settled3] getName]]} "eco_not_settled3 is not driven by a spare"
puts "eco: settle count [$next0_gate getName] and [$next1_gate getName], CORE_READY through [$frozen_gate getName]"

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
foreach {kind target} [list nor2_ $load_gate ao21_ $load_gate oa21_ $next_gate \
    ao22_ [[lindex $request_loads 0] getInst] oa21_ $count1 nor2_ $frozen_gate] {
  lappend best [nearest_spare $kind $target $best]
}
lassign $best clear_gate ready_gate next_spare seen_gate settle_gate settled_gate

# CHANGE
# Core side: the load gate takes ~snap_req & ~rst_sol & core_ready in place
# of ~snap_req, so the load net itself means "load and not in reset" and
# keeps its wires, which reach M5. The hold tree's root then takes the tie
# net of the spares beside the load gate in place of the reset, so a core
# reset no longer clears the snapshot. snap_req rises on core_ready alone:
# next = (snap_req | core_ready) & ~ack, still ANDed with ~rst_sol.
# core_ready is a word clock register, so the snapshot loads become paths of
# one word clock period (0.8 ns) into clk_sol.
# Ring side: the node sees the request as snap_req_sync & core_ready_sync,
# the settle count is held at 0 while core_ready_sync is low, and CORE_READY
# loads core_ready_sync & settled3. An AO21 or AO22 whose B inputs stay tied
# low is an AND2, and so is an OA21 with A2 tied low.
proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set touched [list $request_n $request $reset $ready $ack_n $ready_sync_n \
  $request_sync_true $repeated $ready_sync $next1 $not_settled3]
foreach inst $best {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched [$iterm getNet]
    }
  }
}

set request_clear [odb::dbNet_create $block eco_request_clear]
set request_ready [odb::dbNet_create $block eco_request_ready]
set request_next [odb::dbNet_create $block eco_request_next]
set request_seen [odb::dbNet_create $block eco_request_seen]
set settle_next1 [odb::dbNet_create $block eco_settle_next1]
set ready_settled [odb::dbNet_create $block eco_ready_settled]
lappend touched $request_clear $request_ready $request_next $request_seen $settle_next1 $ready_settled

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

set hold_tie [pin_net $clear_gate A]
expect {[string match ${spare_prefix}*_tie_low [$hold_tie getName]]} "[$clear_gate getName] is not on its tie"

set eco_layers {M2 M3}
set_routing_layers -signal [join $eco_layers -]
global_route -start_incremental

rewire [$clear_gate findITerm A] $request
rewire [$clear_gate findITerm B] $reset
[$clear_gate findITerm Y] connect $request_clear
rewire [$ready_gate findITerm A1] $request_clear
rewire [$ready_gate findITerm A2] $ready
[$ready_gate findITerm Y] connect $request_ready
rewire $load_pin $request_ready
rewire $hold_pin $hold_tie

rewire [$next_spare findITerm A1] $request
rewire [$next_spare findITerm A2] $ready
rewire [$next_spare findITerm B] $ack_n
[$next_spare findITerm Y] connect $request_next
rewire $next_ack_pin $request_next

foreach iterm $request_loads {
  rewire $iterm $request_seen
}
rewire [$seen_gate findITerm A1] $request_sync_true
rewire [$seen_gate findITerm A2] $ready_sync
[$seen_gate findITerm Y] connect $request_seen

rewire $repeated_pin $ready_sync
rewire [$settle_gate findITerm A1] $next1
rewire [$settle_gate findITerm B] $ready_sync
[$settle_gate findITerm Y] connect $settle_next1
rewire [$count1 findITerm D] $settle_next1

rewire [$settled_gate findITerm A] $ready_sync_n
rewire [$settled_gate findITerm B] $not_settled3
[$settled_gate findITerm Y] connect $ready_settled
rewire $frozen_ready_pin $ready_settled

foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Distance from each used spare to the pins that it drives.
foreach inst $best {
  set farthest 0
  lassign [$inst getLocation] x y
  foreach iterm [loads_of [pin_net $inst Y]] {
    lassign [[$iterm getInst] getLocation] lx ly
    set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
  }
  puts [format "eco: %s %s drives %s, %d loads, farthest %.1f um" [$inst getName] [location $inst] \
    [[pin_net $inst Y] getName] [llength [loads_of [pin_net $inst Y]]] [expr {$farthest / double($dbu)}]]
}

# Metal of every path and the cut of every via of a net's wire.
proc wire_layers {net} {
  set layers {}
  if {[$net getWire] eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      regsub {^VIA(\d)\d$} [[$decoder getTechVia] getName] {V\1} cut
      lappend layers $cut
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getName]
    }
  }
  return [lsort -unique $layers]
}

# ROUTING
# Only the nets whose pins changed lose their wires. Their guides keep to the
# two lowest signal layers, and the detailed router, which needs every signal
# layer to reach the register files' pins, routes them first and without
# timing, so they keep to their guides' layers.
set touched [lsort -unique $touched]
set old_layers {}
foreach net $touched {
  lappend old_layers {*}[wire_layers $net]
}
puts "eco: the touched nets' old wires are on [join [lsort -unique $old_layers] {, }]"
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
if {[file size $pnr_dir/reports/route_drc.rpt] > 0} {
  error "eco: routing DRC violations, see $pnr_dir/reports/route_drc.rpt"
}

# LAYERS USED
set all_layers {}
foreach net $touched {
  set layers [wire_layers $net]
  puts "eco: routed [$net getName] on [expr {$layers eq "" ? "no wire" : [join $layers {, }]}]"
  lappend all_layers {*}$layers
}
puts "eco: rerouted nets use [join [lsort -unique $all_layers] {, }]"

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
