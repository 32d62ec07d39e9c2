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
global_connect

puts "scan swap: $swapped flops now scan flops, scan inputs open until stitching"
save_stage 5_scan_swap
