set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

foreach name {LAYOUT SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  error "SPEF $spef does not exist"
}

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
# The register files have a typical view alone, at every corner.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# LAYOUT
# A netlist without placement is read for the checks' own test cases only.
switch [file extension $::env(LAYOUT)] {
  .odb {
    read_db $::env(LAYOUT)
  }
  .v {
    read_verilog $::env(LAYOUT)
    link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "fulnek_txcal"}]
  }
  default {
    read_def $::env(LAYOUT)
  }
}

# CONSTRAINTS
# The sign-off view: propagated clocks and the scan enable held at 0.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[file extension $::env(LAYOUT)] eq ".v"} {
  set parasitics "none (netlist)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
