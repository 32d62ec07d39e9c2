source [file join [file dirname [info script]] load_layout.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Capture is shift mode with the scan enable low: every register on scan_clk,
# the D pins timed.
if {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# RING REGISTERS
# A register is on the ring side when its clock pin traces back through the
# tree's buffers, inverters and clock gates to the ring clock mux.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match *u_ring_mux* $name]} {
      return ring
    }
    if {[string match *u_word_mux* $name]} {
      return core
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Spare flops are on no clock and drive nothing, so they are left out by
# name.
set ring_registers [dict create]
set core_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    continue
  }
  switch [clock_root $inst] {
    ring {
      dict set ring_registers [$inst getName] 1
    }
    core {
      incr core_count
    }
    default {
      error "register [$inst getName]: clock traces to neither root mux"
    }
  }
}
puts "hold buffers: [dict size $ring_registers] registers below the ring clock mux, $core_count below the word clock mux, $spare_count spare flops left out"
if {[dict size $ring_registers] == 0} {
  error "no ring register found"
}

# HOLD BUFFERS
# Each chain of hold buffers is followed to the pins it feeds, and the worst
# hold path to each such pin gives the start register.
proc side {inst_name} {
  global ring_registers
  return [expr {[dict exists $ring_registers $inst_name] ? "ring" : "core"}]
}

set buffers [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]
set counts [dict create]
set endpoints [dict create]
foreach buffer $buffers {
  set nets [list [output_net $buffer]]
  set loads {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]]} {
        lappend nets [output_net $inst]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set kind unknown
  foreach load $loads {
    if {![dict exists $endpoints $load]} {
      set pin [get_pins -quiet $load]
      if {$pin eq ""} {
        error "no pin $load"
      }
      set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
      if {$path eq ""} {
        dict set endpoints $load "unclocked"
      } else {
        set start [get_full_name [get_property $path startpoint]]
        set start_inst [file dirname $start]
        if {[get_property [get_property $path startpoint] is_port]} {
          set start_side port
        } else {
          set start_side [side [string map {\\ {}} $start_inst]]
        }
        set end_inst [lindex [split $load /] 0]
        dict set endpoints $load "$start_side to [side $end_inst]"
      }
    }
    set kind [dict get $endpoints $load]
  }
  dict incr counts $kind
}

set shown [dict create]
dict for {load kind} $endpoints {
  dict incr shown $kind
  if {[dict get $shown $kind] <= 3} {
    puts "hold buffers: sample $kind: $load"
  }
}
puts [format "hold buffers: %d in %s, mode %s, corner %s" [llength $buffers] $::env(LAYOUT) $mode $corner]
dict for {kind count} $counts {
  puts [format "hold buffers: %-16s %6d" $kind $count]
}

# CLOCK ARRIVALS
# Mean rising arrival of each clock at the ring and core registers, in ps.
proc rise_arrival {pin} {
  set best {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set arrival [expr {[[$iterator next] arrival] * 1e12}]
      if {$best eq {} || $arrival > $best} {
        set best $arrival
      }
    }
    $iterator finish
  }
  return $best
}

report_worst_slack -min
set sums [dict create ring {0 0} core {0 0}]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq {}} {
    continue
  }
  lassign [dict get $sums [side [$inst getName]]] total count
  dict set sums [side [$inst getName]] [list [expr {$total + $arrival}] [expr {$count + 1}]]
}
dict for {group sum} $sums {
  lassign $sum total count
  if {$count == 0} {
    error "no clocked $group register"
  }
  puts [format "clock arrival: %-4s %5d registers, mean %.1f ps" $group $count [expr {$total / $count}]]
}

# CROSSING PAIRS
# For each ring register, the worst hold path into its D pin: where that
# starts at a core register, the capture clock's arrival less the launch
# clock's.
set skews {}
dict for {name flag} $ring_registers {
  set pin [get_pins -quiet $name/D]
  if {$pin eq ""} {
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path eq "" || [get_property [get_property $path startpoint] is_port]} {
    continue
  }
  set start [get_property $path startpoint]
  set start_inst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $start]]]
  if {[side $start_inst] ne "core" || [$block findInst $start_inst] eq "NULL"} {
    continue
  }
  set launch [rise_arrival [get_pins $start_inst/CLK]]
  set capture [rise_arrival [get_pins $name/CLK]]
  if {$launch ne {} && $capture ne {}} {
    lappend skews [expr {$capture - $launch}]
  }
}
if {[llength $skews] == 0} {
  puts "crossing pairs: no core to ring pair"
} else {
  set sorted [lsort -real $skews]
  puts [format "crossing pairs: %d core to ring, capture less launch mean %.1f ps, least %.1f ps, most %.1f ps" \
    [llength $skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [lindex $sorted 0] [lindex $sorted end]]
}
