source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# Only a typical view exists for the register files.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $::env(NETLIST)
  link_design fulnek_txcal
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

proc find_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc find_macros {patterns} {
  return [lmap inst [find_insts $patterns] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
}
