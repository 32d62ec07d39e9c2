set ::clock_tree_built 1
set input_db $::env(BASE_DIR)/6_final.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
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

# Scan inputs are left out: a QN net often also feeds the next flop of its
# chain, and no scan connection may change.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc single_load {net pattern} {
  set loads [loads_of $net]
  expect {[llength $loads] == 1} "[$net getName] has [llength $loads] loads, expected one"
  set inst [[lindex $loads 0] getInst]
  expect {[string match $pattern [master_of $inst]]} "[$net getName] drives [master_of $inst], expected $pattern"
  return $inst
}

# Every net that a buffer and inverter tree spreads from its root, with its
# inversion count from the root.
proc tree_nets {root} {
  set nets [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {[string match BUF* $master]} {
        set next [list [pin_net $inst Y] $parity]
      } elseif {[string match INV* $master]} {
        set next [list [pin_net $inst Y] [expr {1 - $parity}]]
      } else {
        continue
      }
      lappend nets $next
      lappend queue $next
    }
  }
  return $nets
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# START NETLIST
# The scan flops have only QN, so every register is read through its
# inverted output. Bus indices in instance names carry a backslash before
# each bracket.
set request_reg [single_inst {u_ring.snap_req$*}]
set ack_sync_reg [single_inst {u_ring.u_snap_ack_sync.stage_2$*}]
set reset_reg [single_inst {u_clock_reset.rst_sol$*}]
set ready_reg [single_inst {u_clock_reset.core_ready$*}]
set ready_sync_reg [single_inst {u_ring.u_core_ready_sync.stage_1$*}]
set ready_seen_reg [single_inst {u_ring.u_core_ready_sync.stage_2$*}]
set request_seen_reg [single_inst {u_ring.u_snap_req_sync.stage_2$*}]
set count0_reg [single_inst {u_ring.settle_copies\\\[0\\\]$*}]
set count1_reg [single_inst {u_ring.settle_copies\\\[1\\\]$*}]
set frozen_ready_reg [single_inst {u_ring.frozen_core_ready$*}]
set write_reg [single_inst {u_ring.is_write$*}]
set request_n [pin_net $request_reg QN]
set ack_sync_n [pin_net $ack_sync_reg QN]
set ready_n [pin_net $ready_reg QN]
set ready_seen_n [pin_net $ready_seen_reg QN]
set request_seen_n [pin_net $request_seen_reg QN]
set count0_n [pin_net $count0_reg QN]
set count1_n [pin_net $count1_reg QN]
set write_n [pin_net $write_reg QN]

# CORE SIDE
# The snapshot load condition (no request and no acknowledge) is one AND2 of
# the two QNs. Its inverse feeds an OR2 with the core reset, whose tree gives
# the enable of every snapshot bit, and the load and the reset feed a second
# OR2, whose tree gives the hold condition.
set load_gate ""
foreach iterm [loads_of $request_n] {
  set inst [$iterm getInst]
  if {[string match AND2* [master_of $inst]]} {
    set other [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    if {[$other getName] eq [$ack_sync_n getName]} {
      expect {$load_gate eq ""} "two AND2 gates decode the snapshot load"
      set load_gate $inst
    }
  }
}
expect {$load_gate ne ""} "no AND2 of the request and acknowledge QNs"
set request_pin [$load_gate findITerm [expr {[[pin_net $load_gate A] getName] eq [$request_n getName] ? "A" : "B"}]]
set load [pin_net $load_gate Y]
set load_n_gate ""
set hold_root_gate ""
foreach iterm [loads_of $load] {
  set inst [$iterm getInst]
  if {[string match INV* [master_of $inst]]} {
    expect {$load_n_gate eq ""} "two inverters on the snapshot load"
    set load_n_gate $inst
  } elseif {[string match OR2* [master_of $inst]]} {
    expect {$hold_root_gate eq ""} "two OR2 gates on the snapshot load"
    set hold_root_gate $inst
    set hold_load_pin $iterm
  }
}
expect {$load_n_gate ne "" && $hold_root_gate ne ""} "the snapshot load has no inverter or no OR2"
set load_n [pin_net $load_n_gate Y]
set enable_root_gate ""
foreach iterm [loads_of $load_n] {
  if {[string match OR2* [master_of [$iterm getInst]]]} {
    expect {$enable_root_gate eq ""} "two OR2 gates on the inverse snapshot load"
    set enable_root_gate [$iterm getInst]
  }
}
expect {$enable_root_gate ne ""} "the inverse snapshot load has no OR2"
set hold_root [pin_net $hold_root_gate Y]
set enable_root [pin_net $enable_root_gate Y]

# The other input of both OR2 gates is the core reset, an inverter of the
# reset register's QN.
set reset [pin_net $hold_root_gate [expr {[[$hold_load_pin getMTerm] getName] eq "A" ? "B" : "A"}]]
set enable_reset [pin_net $enable_root_gate [expr {[[pin_net $enable_root_gate A] getName] eq [$load_n getName] ? "B" : "A"}]]
expect {[$reset getName] eq [$enable_reset getName]} "the two OR2 gates of the snapshot load take different resets"
set reset_driver [driver_of $reset]
expect {[string match INV* [master_of $reset_driver]] && [[pin_net $reset_driver A] getName] eq [[pin_net $reset_reg QN] getName]} \
  "the snapshot reset is not an inverter of the reset register's QN"
puts "eco: snapshot load [$load getName] from [$load_gate getName], hold tree from [$hold_root_gate getName], enable tree from [$enable_root_gate getName]"

# Classes of the nets that a snapshot bit's gate may read.
set net_class [dict create [$load getName] load [$load_n getName] load_n]
foreach pair [tree_nets $hold_root] {
  lassign $pair net parity
  dict set net_class [$net getName] [expr {$parity ? "hold" : "hold_n"}]
}
foreach pair [tree_nets $enable_root] {
  lassign $pair net parity
  dict set net_class [$net getName] [expr {$parity ? "enable" : "enable_n"}]
}
foreach pair [tree_nets [pin_net $reset_reg QN]] {
  lassign $pair net parity
  if {![dict exists $net_class [$net getName]]} {
    dict set net_class [$net getName] [expr {$parity ? "reset" : "reset_n"}]
  }
}

proc state_class {net reg} {
  set parity 0
  while {1} {
    set source [driver_of $net]
    if {$source eq $reg} {
      return [expr {$parity ? "state" : "state_n"}]
    }
    set master [master_of $source]
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match BUF* $master]} {
      return data
    }
    set net [pin_net $source A]
  }
}

proc pin_class {inst pin reg} {
  set net [pin_net $inst $pin]
  if {[dict exists $::net_class [$net getName]]} {
    return [dict get $::net_class [$net getName]]
  }
  return [state_class $net $reg]
}

# Each snapshot bit loads through one AO32 (behind at most one hold buffer),
# one product with the state and the hold condition and one with the live
# bit and the enable, or through one OAI22 of the same parts inverted. A
# product of the state with the reset and the inverse load clears the bit at
# reset, which the new rule forbids: such a product takes the hold condition
# on both of those pins.
set data_terms {{data data enable} {data enable} {data load reset_n}}
set state_terms {{hold state state} {hold state} {hold hold state}}
set clearing_term {load_n reset_n state}
set snapshot_gates {}
set clearing {}
foreach reg [find_insts [list {u_ring.snapshot\\\[*}]] {
  set gate [driver_of [pin_net $reg D]]
  if {[string match BUF* [master_of $gate]]} {
    set gate [driver_of [pin_net $gate A]]
  }
  lappend snapshot_gates $gate
  set master [master_of $gate]
  if {[string match OAI22* $master]} {
    set first [lsort [list [pin_class $gate A1 $reg] [pin_class $gate A2 $reg]]]
    set second [lsort [list [pin_class $gate B1 $reg] [pin_class $gate B2 $reg]]]
    expect {[lsort [list $first $second]] eq {{data enable_n} {hold_n state_n}}} \
      "[$reg getName] loads through [$gate getName] with $first and $second"
    continue
  }
  expect {[string match AO32* $master]} "[$reg getName] loads through $master [$gate getName]"
  set terms [list [lsort [lmap pin {A1 A2 A3} {pin_class $gate $pin $reg}]] [lsort [lmap pin {B1 B2} {pin_class $gate $pin $reg}]]]
  set data_count 0
  set state_count 0
  foreach term $terms group {{A1 A2 A3} {B1 B2}} {
    if {$term in $data_terms} {
      incr data_count
    } elseif {$term in $state_terms} {
      incr state_count
    } elseif {$term eq $clearing_term} {
      incr state_count
      lappend clearing [list $reg $gate [lmap pin $group {expr {[pin_class $gate $pin $reg] in {load_n reset_n} ? $pin : [continue]}}]]
    }
  }
  expect {$data_count == 1 && $state_count == 1} "[$reg getName] loads through [$gate getName] with $terms"
}
expect {[llength $snapshot_gates] > 0} "no snapshot registers"

# Nothing else may read the load or the two trees, since their meaning
# changes.
set known [concat $snapshot_gates [list $load_n_gate $hold_root_gate $enable_root_gate]]
foreach root [list $load $hold_root $enable_root] {
  foreach pair [tree_nets $root] {
    foreach iterm [loads_of [lindex $pair 0]] {
      set inst [$iterm getInst]
      if {$inst in $known || [string match BUF* [master_of $inst]] || [string match INV* [master_of $inst]]} {
        continue
      }
      error "eco: [$inst getName] reads the snapshot control net [[lindex $pair 0] getName]"
    }
  }
}
puts "eco: [llength $snapshot_gates] snapshot bits, [llength $clearing] cleared at reset through [lmap item $clearing {[lindex $item 1] getName}]"

# snap_req sets on the load condition and clears on the acknowledge, so its
# next state is AND2(QN of the acknowledge, not reset). snap_req itself is
# an inverter of its QN.
set request_next_gate [driver_of [pin_net $request_reg D]]
expect {[string match AND2* [master_of $request_next_gate]]} "snap_req's next state comes from [master_of $request_next_gate]"
expect {[[pin_net $request_next_gate A] getName] eq [$ack_sync_n getName] || [[pin_net $request_next_gate B] getName] eq [$ack_sync_n getName]} \
  "snap_req's next state does not read the acknowledge"
set request_next [pin_net $request_next_gate Y]
set request_pos ""
foreach iterm [loads_of $request_n] {
  if {[string match INV* [master_of [$iterm getInst]]]} {
    set request_pos [pin_net [$iterm getInst] Y]
  }
}
expect {$request_pos ne ""} "snap_req's QN has no inverter"

# core_ready reaches the ring node at its synchronizer, through one inverter
# of the register's QN and buffers. The net is taken where it ends, beside
# the node, as release 1.1's change took it.
set ready [pin_net $ready_sync_reg D]
set net $ready
set inverters 0
while {[$net getName] ne [$ready_n getName]} {
  set source [driver_of $net]
  set master [master_of $source]
  if {[string match INV* $master]} {
    incr inverters
  } elseif {![string match BUF* $master]} {
    error "eco: core_ready passes $master [$source getName] on its way to the ring node"
  }
  set net [pin_net $source A]
}
expect {$inverters == 1} "core_ready reaches the ring node through $inverters inverters, expected one"
puts "eco: core_ready taken from net [$ready getName]"

# RING SIDE
# The synchronized request and core_ready each have one inverter of their
# QN as the only functional load.
set request_seen_inv [single_load $request_seen_n INV*]
set ready_seen_inv ""
foreach iterm [loads_of $ready_seen_n] {
  if {[string match INV* [master_of [$iterm getInst]]]} {
    expect {$ready_seen_inv eq ""} "two inverters on core_ready_sync"
    set ready_seen_inv [$iterm getInst]
  }
}
expect {$ready_seen_inv ne ""} "core_ready_sync has no inverter"
set ready_seen [pin_net $ready_seen_inv Y]
set request_seen [pin_net $request_seen_inv Y]

# The settle count decodes "settled" as count 2 in one AND2 of QN of bit 0
# and an inverter of QN of bit 1. Its three loads are an inverter ("not
# settled", into bit 0's next state alone), the transfer state and the
# parity capture.
set count1 ""
foreach iterm [loads_of $count1_n] {
  if {[string match INV* [master_of [$iterm getInst]]]} {
    expect {$count1 eq ""} "two inverters on QN of settle count bit 1"
    set count1 [pin_net [$iterm getInst] Y]
  }
}
expect {$count1 ne ""} "QN of settle count bit 1 has no inverter"
set settled_gate ""
foreach iterm [loads_of $count0_n] {
  set inst [$iterm getInst]
  if {[string match AND2* [master_of $inst]]} {
    set pin [[$iterm getMTerm] getName]
    if {[[pin_net $inst [expr {$pin eq "A" ? "B" : "A"}]] getName] eq [$count1 getName]} {
      expect {$settled_gate eq ""} "two gates decode count 2"
      set settled_gate $inst
      set settled_count0_pin $iterm
    }
  }
}
expect {$settled_gate ne ""} "no AND2 decodes count 2"
set settled [pin_net $settled_gate Y]
set settled_loads [loads_of $settled]
expect {[llength $settled_loads] == 3} "count 2 has [llength $settled_loads] loads, expected three"
set not_settled_inv ""
foreach iterm $settled_loads {
  if {[string match INV* [master_of [$iterm getInst]]]} {
    set not_settled_inv [$iterm getInst]
  }
}
expect {$not_settled_inv ne ""} "count 2 has no inverter"
set not_settled [pin_net $not_settled_inv Y]

# Bit 0's next state is AND4(OR2(not inc, QN0), NAND2(QN0, not inc), not
# reset, not settled), bit 1's AO33(not reset, OR2, count1, not reset, its
# inverse, QN1), with not inc = NAND2(idle handshake, shadow copy).
set next0_gate [driver_of [pin_net $count0_reg D]]
set next1_gate [driver_of [pin_net $count1_reg D]]
expect {[string match AND4* [master_of $next0_gate]]} "bit 0's next state comes from [master_of $next0_gate]"
expect {[string match AO33* [master_of $next1_gate]]} "bit 1's next state comes from [master_of $next1_gate]"
set not_settled_pin ""
foreach pin {A B C D} {
  if {[[pin_net $next0_gate $pin] getName] eq [$not_settled getName]} {
    set not_settled_pin [$next0_gate findITerm $pin]
  }
}
expect {$not_settled_pin ne "" && [llength [loads_of $not_settled]] == 1} "not settled must feed bit 0's AND4 alone"
set count1_pin ""
foreach pin {A1 A2 A3 B1 B2 B3} {
  if {[[pin_net $next1_gate $pin] getName] eq [$count1 getName]} {
    expect {$count1_pin eq ""} "[$next1_gate getName] reads count1 twice"
    set count1_pin [$next1_gate findITerm $pin]
  }
}
expect {$count1_pin ne ""} "[$next1_gate getName] does not read count1"
set increment_gate ""
foreach iterm [loads_of $count0_n] {
  set inst [$iterm getInst]
  if {[string match NAND2* [master_of $inst]]} {
    set increment_gate [driver_of [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]]
  }
}
expect {$increment_gate ne "" && [string match NAND2* [master_of $increment_gate]]} "no NAND2 makes the settle increment"
set copy_pin ""
foreach pin {A B} {
  set source [driver_of [pin_net $increment_gate $pin]]
  if {[string match OA211* [master_of $source]] && [[pin_net $source B] getName] eq [$request_seen getName]} {
    set copy_pin [$increment_gate findITerm $pin]
  }
}
expect {$copy_pin ne ""} "[$increment_gate getName] does not take the shadow copy"
set copy [$copy_pin getNet]
set idle [pin_net $increment_gate [expr {[[$copy_pin getMTerm] getName] eq "A" ? "B" : "A"}]]
puts "eco: count 2 decoded by [$settled_gate getName], increment [$increment_gate getName] on [$idle getName] and [$copy getName]"

# The holding registers' write enable is the AND4 on the idle handshake
# whose output reaches the holding registers within two gates. Its write
# input is an inverter of is_write's QN.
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
foreach iterm [loads_of $idle] {
  set inst [$iterm getInst]
  if {[string match AND4* [master_of $inst]] && [reaches_holding [pin_net $inst Y] 2]} {
    expect {$holding_gate eq ""} "two AND4 gates on the idle handshake reach the holding registers"
    set holding_gate $inst
  }
}
expect {$holding_gate ne ""} "no AND4 on the idle handshake reaches the holding registers"
set holding_write_pin ""
foreach pin {A B C D} {
  set source [driver_of [pin_net $holding_gate $pin]]
  if {[string match INV* [master_of $source]] && [[pin_net $source A] getName] eq [$write_n getName]} {
    set holding_write_pin [$holding_gate findITerm $pin]
  }
}
expect {$holding_write_pin ne ""} "[$holding_gate getName] has no input from an inverter of is_write's QN"
puts "eco: holding write enable [[pin_net $holding_gate Y] getName] from [$holding_gate getName]"

# frozen_core_ready loads core_ready_sync through one pin of its AO32.
set frozen_gate [driver_of [pin_net $frozen_ready_reg D]]
expect {[string match AO32* [master_of $frozen_gate]]} "frozen_core_ready's next state comes from [master_of $frozen_gate]"
set frozen_ready_pin ""
foreach pin {A1 A2 A3 B1 B2} {
  if {[[pin_net $frozen_gate $pin] getName] eq [$ready_seen getName]} {
    expect {$frozen_ready_pin eq ""} "[$frozen_gate getName] reads core_ready_sync twice"
    set frozen_ready_pin [$frozen_gate findITerm $pin]
  }
}
expect {$frozen_ready_pin ne ""} "[$frozen_gate getName] does not read core_ready_sync"

# CHANGE
# Core side: the load condition also needs core_ready, given to the load
# gate's request input, so the load net keeps its loads and the enable tree
# follows. The hold tree's root becomes the enable (load and not reset),
# an inverter of an OR2 of the inverse load and the reset, so the hold
# condition also holds at reset. snap_req's next state becomes
# (snap_req | core_ready) & its old one.
# Ring side: the synchronized request is seen only with core_ready_sync
# (OR2 of both QNs into the request inverter). The decode gate takes bit 0
# itself, so its net is count 3 for the transfer state and the parity
# capture. The increment is gated by "not settled", which bit 0's AND4
# gives up for core_ready_sync, and bit 1's count1 input is gated by
# core_ready_sync, so the count clears while it is low and holds at 3.
# The holding write and frozen_core_ready each take "settled" on one input.
set touched {}
proc rewire {iterm net} {
  lappend ::touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# A new cell is named after its output net and its function, because a
# cell and a net of one name stop the netlist reader at sign-off.
proc add_cell {name function master connections} {
  set block [ord::get_db_block]
  set cell_name ${name}_$function
  expect {[$block findInst $cell_name] eq "NULL" && [$block findNet $name] eq "NULL"} "$cell_name or $name already exists"
  set library_cell [[ord::get_db] findMaster $master]
  expect {$library_cell ne "NULL"} "no master $master"
  set inst [odb::dbInst_create $block $library_cell $cell_name]
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  lappend ::touched $output
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  return $inst
}

global_route -start_incremental

set ready_load_gate [add_cell handshake_ready_load and AND2x2_ASAP7_75t_L [list A $request_n B $ready]]
rewire $request_pin [pin_net $ready_load_gate Y]
rewire $hold_load_pin $load_n
set enable_gate [add_cell handshake_enable inv INVx3_ASAP7_75t_L [list A $hold_root]]
set enable [pin_net $enable_gate Y]
foreach iterm [loads_of $hold_root] {
  if {[$iterm getInst] ne $enable_gate} {
    rewire $iterm $enable
  }
}
set request_gate [add_cell handshake_request_next oa OA21x2_ASAP7_75t_L [list A1 $request_pos A2 $ready B $request_next]]
rewire [$request_reg findITerm D] [pin_net $request_gate Y]

# Each clearing product takes the hold net whose loads lie nearest. The
# nets are those classed before the change, since the new inverter at the
# tree's root shifts every parity by one.
set hold_nets {}
dict for {name class} $net_class {
  if {$class eq "hold"} {
    lappend hold_nets [$block findNet $name]
  }
}
foreach item $clearing {
  lassign $item reg gate pins
  lassign [$gate getLocation] x y
  set best ""
  foreach net $hold_nets {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {$inst in $snapshot_gates && ($best eq "" || [distance $inst $x $y] < $best_distance)} {
        set best $net
        set best_distance [distance $inst $x $y]
      }
    }
  }
  expect {$best ne ""} "no hold net reaches a snapshot bit"
  foreach pin $pins {
    rewire [$gate findITerm $pin] $best
  }
  puts [format "eco: %s holds through %s on %s, a load %.1f um away" [$gate getName] [$best getName] $pins [expr {$best_distance / double($dbu)}]]
}

set seen_gate [add_cell handshake_request_unseen or OR2x2_ASAP7_75t_R [list A $request_seen_n B $ready_seen_n]]
rewire [$request_seen_inv findITerm A] [pin_net $seen_gate Y]
set count0_gate [add_cell handshake_count0 inv INVx1_ASAP7_75t_R [list A $count0_n]]
rewire $settled_count0_pin [pin_net $count0_gate Y]
set copy_gate [add_cell handshake_copy_counted and AND2x2_ASAP7_75t_R [list A $copy B $not_settled]]
rewire $copy_pin [pin_net $copy_gate Y]
rewire $not_settled_pin $ready_seen
set count1_gate [add_cell handshake_count1_ready nor NOR2x1_ASAP7_75t_R [list A $count1_n B $ready_seen_n]]
rewire $count1_pin [pin_net $count1_gate Y]
set write_gate [add_cell handshake_write_settled nor NOR2x1_ASAP7_75t_R [list A $not_settled B $write_n]]
rewire $holding_write_pin [pin_net $write_gate Y]
set frozen_gate_new [add_cell handshake_ready_settled nor NOR2x1_ASAP7_75t_R [list A $ready_seen_n B $not_settled]]
rewire $frozen_ready_pin [pin_net $frozen_gate_new Y]
set new_cells [list $ready_load_gate $enable_gate $request_gate $seen_gate $count0_gate $copy_gate $count1_gate $write_gate $frozen_gate_new]
global_connect

# PLACEMENT
# Each new cell goes on the nearest run of fill cells in one row that is
# exactly its width, measured from its loads' centre, and only that fill is
# removed. Every other cell, the fill too, is locked while the placer
# legalises, so its warning that fill is present is expected, and the new
# cells must stay where they were put.
set search [expr {20 * $dbu}]
set centres {}
foreach cell $new_cells {
  set loads [lmap iterm [loads_of [pin_net $cell Y]] {$iterm getInst}]
  set cx 0
  set cy 0
  foreach load $loads {
    set box [$load getBBox]
    set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
    set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
  }
  lappend centres [list $cx $cy]
}

set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[master_of $inst] ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach centre $centres {
    lassign $centre cx cy
    if {abs($x - $cx) < $search && abs($y - $cy) < $search} {
      dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
      break
    }
  }
}

set removed_fill {}
foreach cell $new_cells centre $centres {
  lassign $centre cx cy
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set best ""
  dict for {y fills} $fill_rows {
    if {abs($y - $cy) > $search} {
      continue
    }
    set fills [lsort -integer -index 0 $fills]
    for {set first 0} {$first < [llength $fills]} {incr first} {
      set run_width 0
      set end [lindex $fills $first 0]
      for {set last $first} {$last < [llength $fills] && $run_width < $width} {incr last} {
        lassign [lindex $fills $last] x fill_width
        if {$x != $end} {
          break
        }
        incr run_width $fill_width
        set end [expr {$x + $fill_width}]
      }
      if {$run_width != $width} {
        continue
      }
      set x [lindex $fills $first 0]
      set cost [expr {abs($x + $width / 2.0 - $cx) + abs($y + $height / 2.0 - $cy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first [expr {$last - 1}]]
      }
    }
  }
  expect {$best ne ""} "no fill run of [$cell getName]'s width within [expr {$search / $dbu}] um of its loads"
  lassign $best cost y first last
  set fills [lsort -integer -index 0 [dict get $fill_rows $y]]
  set run [lrange $fills $first $last]
  set orient [[lindex $run 0 2] getOrient]
  foreach fill $run {
    lappend removed_fill [[lindex $fill 2] getName]
    odb::dbInst_destroy [lindex $fill 2]
  }
  dict set fill_rows $y [lreplace $fills $first $last]
  $cell setOrient $orient
  $cell setLocation [lindex $run 0 0] $y
  $cell setPlacementStatus PLACED
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set placed [lmap cell $new_cells {$cell getLocation}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $new_cells where $placed {
  expect {[$cell getLocation] eq $where} "the placer moved [$cell getName] from its fill run"
  set load [[lindex [loads_of [pin_net $cell Y]] 0] getInst]
  lassign $where x y
  puts [format "eco: %s (%s) placed at %.3f %.3f um %s, %.2f um from %s" [$cell getName] [master_of $cell] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$cell getOrient] [expr {[distance $load $x $y] / double($dbu)}] [$load getName]]
}
puts "eco: [llength $removed_fill] fill cells removed: $removed_fill"
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set touched [lsort -unique $touched]
foreach net $touched {
  expect {[$net getSigType] eq "SIGNAL"} "[$net getName] is a [$net getSigType] net"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted: [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_eco.rpt
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations"
expect {$violations == 0} "$violations routing violations after the route, see $pnr_dir/reports/route_drc.rpt"

# The kit's LEF has no antenna rules, so a violation here means the check
# itself changed, and the stage stops rather than add diodes.
set antennas [check_antennas -report_file $pnr_dir/reports/antenna.rpt]
puts "eco: $antennas antenna violations after routing"
expect {$antennas == 0} "antenna violations after routing"

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
check_placement -verbose
save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog -remove_cells $fill_cells $pnr_dir/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
