set input_db $::env(PNR_DIR)/4_power_grid.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on the $scan_enable_port port"
}

# SWAP
# The kit's scan flops have QN alone, so each DFFHQN or DFFLQN becomes the
# SDFH or SDFL of the same drive and threshold. A flop with Q or an
# asynchronous set or clear has no scan twin and stops the run.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match DHL* $master_name] && ![string match DLL* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $refused] > 0} {
  error "[llength $refused] registers have no scan twin: [lrange $refused 0 19]"
}

# CLOCK GATE TEST PINS
# Synthesis ties the test pin of each inferred clock gate low. In shift mode
# every gate must pass scan_clk, so each test pin moves to scan_en, and a tie
# cell left with no load is removed.
set rewired 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_pin disconnect
    lappend tie_nets $net
  }
  $test_pin connect $scan_enable
  incr rewired
}
set removed_ties 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed_ties
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $rewired clock gate test pins moved to $scan_enable_port, $removed_ties tie cells removed"
global_connect

puts "scan swap: $swapped flops now scan flops, scan inputs open until stitching"
save_stage 5_scan_swap
