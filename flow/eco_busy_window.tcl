set ::clock_tree_built 1
set input_db $::env(FROZEN_DIR)/5_4_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $pnr_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_nand NAND2xp5_ASAP7_75t_R
set eco_nor NOR2xp33_ASAP7_75t_R
set eco_or OR2x2_ASAP7_75t_R

proc single_inst {pattern} {
  set found [find_insts [list $pattern]]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

# FROZEN NETLIST
# Bus indices in instance names carry a backslash before each bracket. The
# scan flops have only QN, so registers are found by name and read through
# their inverted outputs.
set busy_reg [single_inst {u_sequencer.busy$*}]
set start_reg [single_inst {u_ring.start_pulse$*}]
set snapshot_reg [single_inst {u_ring.snapshot\\\[0\\\]$*}]
set ack_reg [single_inst {u_ring.cfg_ack$*}]
set ready_reg [single_inst {u_clock_reset.core_ready$*}]
set ready_sync_reg [single_inst {u_ring.u_core_ready_sync.stage_1$*}]
set busy_n [output_net $busy_reg QN]
set start_n [output_net $start_reg QN]
set ack_n [output_net $ack_reg QN]
set ready_n [output_net $ready_reg QN]

# The snapshot bit is loaded through one gate, and the input of that gate
# that carries busy must be an inverter of the busy register's QN.
set load_gate [[driver_of [[$snapshot_reg findITerm D] getNet]] getInst]
set busy_pin ""
foreach iterm [$load_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [[driver_of [$iterm getNet]] getInst]
  if {[string match INV* [[$source getMaster] getName]] && [[[$source findITerm A] getNet] getName] eq [$busy_n getName]} {
    if {$busy_pin ne ""} {
      error "eco: two inputs of [$load_gate getName] carry busy"
    }
    set busy_pin $iterm
  }
}
if {$busy_pin eq ""} {
  error "eco: no input of [$load_gate getName] carries busy"
}
set busy_net [$busy_pin getNet]
puts "eco: snapshot bit loaded by [$load_gate getName] ([[$load_gate getMaster] getName]), busy on [[$busy_pin getMTerm] getName] from net [$busy_net getName]"

# core_ready reaches the ring node at its synchronizer, through buffers and
# one inverter of the register's QN. That net is taken where it ends, beside
# the node, so the new load adds no long wire.
set ready_net [[$ready_sync_reg findITerm D] getNet]
set net $ready_net
set inverters 0
while {[$net getName] ne [$ready_n getName]} {
  set source [[driver_of $net] getInst]
  set master [[$source getMaster] getName]
  if {[string match INV* $master]} {
    incr inverters
  } elseif {![string match BUF* $master]} {
    error "eco: core_ready passes $master [$source getName] on its way to the ring node"
  }
  set net [[$source findITerm A] getNet]
}
if {$inverters != 1} {
  error "eco: core_ready reaches the ring node through $inverters inverters, expected one"
}
set ack_d [[$ack_reg findITerm D] getNet]
puts "eco: core_ready taken from net [$ready_net getName], acknowledge next state on net [$ack_d getName]"

# CHANGE
# busy | start_pulse is NAND(QN of busy, QN of start_pulse), one cell that
# replaces the busy input of the load gate. The acknowledge keeps its
# next state and also holds while core_ready is low:
# D = next | (cfg_ack & !core_ready) = OR(next, NOR(QN of cfg_ack, core_ready)).
global_route -start_incremental

proc add_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set run_busy [odb::dbNet_create $block eco_run_busy]
set busy_gate [add_cell eco_run_busy_nand $eco_nand [list A $busy_n B $start_n Y $run_busy]]
$busy_pin disconnect
$busy_pin connect $run_busy

set ack_hold [odb::dbNet_create $block eco_ack_hold]
set ack_next [odb::dbNet_create $block eco_ack_next]
set hold_gate [add_cell eco_ack_hold_nor $eco_nor [list A $ack_n B $ready_net Y $ack_hold]]
set next_gate [add_cell eco_ack_next_or $eco_or [list A $ack_d B $ack_hold Y $ack_next]]
[$ack_reg findITerm D] disconnect
[$ack_reg findITerm D] connect $ack_next
global_connect

# PLACEMENT
# Each new cell starts on its load and only new cells may move: every other
# cell is locked while the placer legalises.
set new_cells [list $busy_gate $load_gate $hold_gate $ack_reg $next_gate $ack_reg]
foreach {gate load} $new_cells {
  set origin [$load getLocation]
  $gate setLocation [lindex $origin 0] [lindex $origin 1]
  $gate setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {gate load} $new_cells {
  set place [$gate getLocation]
  set origin [$load getLocation]
  puts [format "eco: %s placed at %.3f %.3f um, %.2f um from %s" [$gate getName] \
    [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
    [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / double($dbu)}] \
    [$load getName]]
}
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net [list $busy_net $busy_n $start_n $run_busy $ack_d $ack_n $ready_net $ack_hold $ack_next] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_eco.rpt
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1

save_stage 5_4_route
