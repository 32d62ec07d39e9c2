set input_db $::env(PLACED_DB)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# CLOCK ROOT
# The word mux drives the two divider gates and, through one buffer beside
# it, the word clock's own registers. With that split the tree builder
# balances three branches that all start at the mux, and the divider gates
# are not pushed down behind levels of the word clock's tree.
set word_mux [lsort -unique [lmap iterm [loads_of [[$block findBTerm clk_word] getNet]] {$iterm getInst}]]
if {[llength $word_mux] != 1} {
  error "clock root: [llength $word_mux] cells on clk_word"
}
set root_net [output_net $word_mux]
set divider_gates {}
set word_loads {}
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset* [$inst getName]]} {
    lappend divider_gates $inst
  } else {
    lappend word_loads [pin_name $iterm]
  }
}
if {[llength $divider_gates] != 2} {
  error "clock root: [llength $divider_gates] divider gates on [$root_net getName]"
}

# The muxes and the gates come from synthesis in RVT. The LVT twins have
# the same footprint and take about 40 ps off every clock's insertion delay.
set ring_mux [lsort -unique [lmap iterm [loads_of [[$block findBTerm ring_clk] getNet]] {$iterm getInst}]]
foreach inst [concat $word_mux $ring_mux $divider_gates] {
  set master [[$inst getMaster] getName]
  if {[regsub {_R$} $master _L fast]} {
    replace_cell [$inst getName] $fast
  }
}

set mux_x [[$word_mux getBBox] xMax]
set mux_y [lindex [$word_mux getLocation] 1]
insert_buffer -buffer_cell $word_root_buffer -load_pins [get_pins $word_loads] \
  -location [list [microns [expr {$mux_x + 1000}]] [microns $mux_y]] -buffer_name word_tree_root -net_name word_tree
puts "clock tree: root [$word_mux getName], divider gates [join [lmap gate $divider_gates {$gate getName}] {, }], [llength $word_loads] word clock loads behind $word_root_buffer"

# FORWARDED CLOCK
# trim_clk leaves on the east edge, some 120 um from the sol gate, through
# the trim clock gate on clk_sol. The gate goes beside the port with a buffer
# of its own for the pin, and it is moved onto the clk_sol leaf nearest to it
# once the tree stands.
set trim_term [$block findBTerm trim_clk]
set trim_gate [driver_of [$trim_term getNet]]
set sol_gate [driver_of [[$trim_gate findITerm CLK] getNet]]
if {![regexp {^ICG} [[$trim_gate getMaster] getName]] || ![regexp {^ICG} [[$sol_gate getMaster] getName]]} {
  error "forwarded clock: trim_clk is not driven by a clock gate on the sol gate"
}
set port_box [[lindex [$trim_term getBPins] 0] getBBox]
set forward_x [expr {[$port_box xMin] - 2000}]
set forward_y [$port_box yMin]
insert_buffer -buffer_cell $forward_buffer -load_pins [get_ports trim_clk] \
  -location [list [microns $forward_x] [microns $forward_y]] \
  -buffer_name trim_clk_buffer -net_name trim_gate_out
set forward [driver_of [$trim_term getNet]]
$trim_gate setLocation [expr {$forward_x - 2000}] $forward_y

# MUX INPUTS HELD IN FUNC MODE
# scan_clk runs from the south pin up the west edge to the word mux and on
# along the north edge to the ring mux, some 250 um, and the select of both
# muxes spans the same distance. Func mode holds all of it constant, so
# placement left scan_clk with two minimum inverters (88 ps of slew at SS in
# shift) and the select with one inverter (361 ps at SS). Each such path is
# traced back through single buffers and inverters to its source, and every
# net of it that reaches farther than the span limit gets a buffer at that
# limit for its far loads, until none does.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set clock_ports [list [[$block findBTerm clk_word] getNet] [[$block findBTerm ring_clk] getNet]]
set sources {}
foreach mux [concat $word_mux $ring_mux] {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net in $clock_ports} {
      continue
    }
    while {[set driver [driver_of $net]] ne "NULL" && [is_repeater $driver]
           && [llength [loads_of [input_net $driver]]] <= $mux_input_fanout} {
      set net [input_net $driver]
    }
    if {$net ni $sources && [llength [loads_of $net]] <= $mux_input_fanout} {
      lappend sources $net
    }
  }
}

set mux_buffers 0
set mux_input_cells {}
set nets $sources
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lassign [driver_location $net] driver_x driver_y
  set reach [expr {$mux_input_span * $dbu}]
  set far_loads {}
  set far_x $driver_x
  set far_y $driver_y
  foreach iterm [loads_of $net] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far_loads [pin_name $iterm]
      if {abs($x - $driver_x) + abs($y - $driver_y) > abs($far_x - $driver_x) + abs($far_y - $driver_y)} {
        set far_x $x
        set far_y $y
      }
    }
  }
  if {[llength $far_loads] > 0} {
    # Toward the farthest load, or at a pin, which the tester drives
    # through the constraints' weak driving cell.
    set step [expr {[llength [$net getBTerms]] > 0 ? 0.0 : 0.8 * $reach / (abs($far_x - $driver_x) + abs($far_y - $driver_y))}]
    set x [expr {$driver_x + $step * ($far_x - $driver_x)}]
    set y [expr {$driver_y + $step * ($far_y - $driver_y)}]
    insert_buffer -buffer_cell $mux_input_buffer -load_pins [get_pins $far_loads] \
      -location [list [microns $x] [microns $y]] -buffer_name mux_input -net_name mux_input
    incr mux_buffers
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [llength [loads_of [output_net $inst]]] <= $mux_input_fanout} {
      if {[string match INV* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $mux_input_inverter
      }
      lappend mux_input_cells [$inst getName]
      lappend nets [output_net $inst]
    }
  }
}

# Func repair would shrink these cells to the smallest size again.
set_dont_touch [get_cells $mux_input_cells]
puts "clock tree: [llength $sources] held inputs of the clock muxes, $mux_buffers buffers added, [llength $mux_input_cells] cells kept"

# MACRO CLOCK PINS
# A register file clock pin loads as much as 40 flops, and the tree builder
# would put the macros on a tree of their own, clocked well before the
# registers that feed them. Each macro and clock gets a buffer beside its
# pins instead, so the tree builder balances that buffer with the registers
# around it.
foreach macro [find_macros [concat $bank_pattern $spectrum_pattern $normal_pattern]] {
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $groups {
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + $x / [llength $iterms]}]
      set pin_y [expr {$pin_y + $y / [llength $iterms]}]
    }
    # On the channel side of the halo.
    set box [$macro getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {$pin_x + $side * ($macro_halo * $dbu + 1000)}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] \
      -location [list [microns $buffer_x] [microns $pin_y]] -buffer_name macro_clock -net_name macro_clock
  }
}

# TREE
# Bounds on skew and slew are options of some tree builders only. Their
# names come from the file that the make include of the tools gives.
set cts_options {}
if {[info exists ::env(CTS_OPTIONS)] && [file exists $::env(CTS_OPTIONS)]} {
  source $::env(CTS_OPTIONS)
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_options

# PORT BUFFERS
# The tree builder also buffers the short net from the clk_word pin to the
# mux, which only adds two buffer delays to every clock. Those buffers are
# taken out again. Sign-off asks for a buffer at every switching input that
# has no port budget: clk_word, once those buffers are gone, and the two
# asynchronous resets.
set port_buffers {}
set nets [list [[$block findBTerm clk_word] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
      lappend nets [output_net $inst]
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers [get_cells $port_buffers]
}

# Setup repair would take the reset pins' buffers out again.
foreach port $buffered_inputs {
  set net [[$block findBTerm $port] getNet]
  lassign [driver_location $net] x y
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
}
puts "clock tree: [llength $port_buffers] tree buffers taken off the clk_word pin, [join $buffered_inputs {, }] buffered at the pin"

# SCAN CLOCK BALANCE
# With every register on scan_clk (shift, and capture with scan_en low) the
# ring tree arrived 84 ps after the core trees at SS and 48 ps at FF on the
# extracted layout, because scan_clk runs some 250 um further to the ring
# mux on the north edge. Hold from core to ring registers in capture then
# took 2,438 data-path buffers. Delay cells at the word mux's scan input
# make up that lag, and no functional clock passes them. Placement estimates
# put the lag at over 250 ps, so the count comes from the extracted layout.
proc traces_to_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

set scan_pin {}
foreach iterm [$word_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [traces_to_port [$iterm getNet] scan_clk]} {
    lappend scan_pin [pin_name $iterm]
  }
}
if {[llength $scan_pin] != 1} {
  error "scan clock balance: [llength $scan_pin] word mux inputs on scan_clk"
}
lassign [$word_mux getLocation] x y
foreach cell $scan_delay_cells {
  set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [get_pins $scan_pin] \
    -location [list [microns $x] [microns $y]] -buffer_name scan_clk_delay -net_name scan_clk_delay]
}
puts "clock tree: [llength $scan_delay_cells] delay cells at $scan_pin"

# FORWARDED CLOCK ON THE TREE
# The trim clock gate hangs on the clk_sol leaf nearest to it, never behind
# another clock gate. The walk passes only the tree's buffers and inverters.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach iterm [loads_of $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [output_net [$iterm getInst]]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_register 1
      }
    }
    if {$drives_register && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {root x y} {
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no register leaf under [$root getName]"
  }
  return [list $best $best_distance]
}

lassign [$trim_gate getLocation] x y
lassign [nearest_leaf [output_net $sol_gate] $x $y] leaf_driver distance
set leaf [output_net $leaf_driver]
set trim_gate_clock [$trim_gate findITerm CLK]
$trim_gate_clock disconnect
$trim_gate_clock connect $leaf

# Shift mode times trim_clk as data against the mean arrival of the scan
# clock at the registers, which lies a clock gate below the leaves, as the
# trim clock gate does. Small buffers ahead of the trim_clk buffer can put
# trim_clk later still. The trim data outputs get the hold buffers that this
# costs in func mode.
foreach cell $forward_delay_buffers {
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$forward getName]/A] \
    -location [list [microns $x] [microns $y]] -buffer_name trim_clk_delay -net_name trim_clk_delay
}
puts [format "clock tree: trim_clk on %s, %.1f um away, behind %d delay buffers" [$leaf getName] [microns $distance] \
  [llength $forward_delay_buffers]]

# LEGALIZE
detailed_placement
check_placement -verbose

# TREE FIGURES
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage 4_1_cts
write_def $pnr_dir/4_1_cts.def
