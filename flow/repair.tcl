# The constraints are read with the tree built, so the port budgets count
# from the tree's arrivals at the port registers.
set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/$::env(STAGE_IN).odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set mode $::env(MODE)
set routed [expr {$::env(PARASITICS) eq "global_routing"}]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
if {$routed} {
  foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

# SHIFT HOLD ON ROUTES
# The scan_clk route from its branch at the word mux to the ring mux is
# routed on M6 and M7, and placement estimates read it about a quarter
# slower than extraction, so shift hold repair there buffers core-to-ring
# pairs that hold once routed. A grade that sets shift_hold_on_routes leaves
# shift hold to the session on global routes, whose wires take their layers.
set repair_hold [expr {!($mode eq "shift" && !$routed && [info exists shift_hold_on_routes])}]

# SETUP AND HOLD
# Setup is repaired in func at SS alone, and the global route stage checks
# it again after the hold buffers of the other sessions. Shift mode needs
# hold repair of its own: the scan inputs and the D pins between the ring
# and core trees meet there on one clock. On global routes, where the wires
# are close to final, hold is repaired once more with a smaller margin.
if {$mode eq "func" && $corner eq "SS" && !$routed} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin

  # Both modes hold scan_mode constant, so setup repair shrinks its fanout
  # (the register file enables) to one small inverter, which extraction put
  # at 440 ps of slew. That tree is repaired with scan_mode free and a
  # margin for routing, and its repeaters are kept from later sessions.
  # The estimator gives nets under case analysis no wire at all, so the
  # parasitics are estimated again once scan_mode is free.
  unset_case_analysis [get_ports scan_mode]
  estimate_parasitics -placement
  repair_design -slew_margin $static_slew_margin -cap_margin $static_slew_margin
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
  set static_cells {}
  set nets [list [[[ord::get_db_block] findBTerm scan_mode] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
          && [$inst getName] ni $static_cells} {
        lappend static_cells [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  set_dont_touch [get_cells $static_cells]
  puts "repair: [llength $static_cells] repeaters of scan_mode kept"
}

if {$repair_hold} {
  set margin [expr {$routed ? ($mode eq "shift" ? $routed_shift_hold_margin : $routed_hold_margin) : $hold_margin}]
  repair_timing -hold -hold_margin $margin
}
detailed_placement
check_placement -verbose

if {$routed} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "repair $mode $corner: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
report_tns
save_stage $::env(STAGE_OUT)
