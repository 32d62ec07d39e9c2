set corner $::env(CORNER)

foreach file [list $::env(NETLIST) $::env(SPEF) {*}$::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL $file does not exist"
    exit 1
  }
}

# LIBRARIES
# The kit's Liberty of this corner, the sequential cells from SEQ_LIBERTY_DIR,
# where the clock gate arcs pass scan_clk in shift mode.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $::env(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The register files have a typical view alone, at every corner.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach file $::env(SDC) {
  read_sdc $file
}
read_spef $::env(SPEF)

# CHECKS
# Recovery, removal and the gating checks on clock gates are timed as
# sign-off times them.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# WORST SLACK AND ENDPOINTS
set table [open $::env(REPORT) w]
puts $table "check\tendpoint\tslack_ps"
foreach {side check} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $table [format "%s\t%s\t%.4f" $check [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  puts $table [format "worst_%s\t-\t%.4f" $check $worst]
  puts [format "worst %s slack %.4f ps" $check $worst]
}
close $table
