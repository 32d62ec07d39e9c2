# Usage: gatesyn tools/synth.tcl OUT_DIR CMAC_COUNT|default THREADS SDC LIKE|none RTL_FILES..
# LIKE is the choices file of an earlier run (choices.txt), for a small
# change of the RTL whose netlist is compared with that run's layout.
set out_dir [lindex $argv 0]
set cmac_count [lindex $argv 1]
set threads [lindex $argv 2]
set sdc_file [lindex $argv 3]
set like_file [lindex $argv 4]
set rtl_files [lrange $argv 5 end]
set top fulnek_txcal

set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
# SS corner, LVT first so that it sets the units and the register cells.
# The register files come last with their typical view only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and the scan flops are swapped in by the layout
# flow. The small fractional drives are barred as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their RTL names and polarity so that the register-by-register
# sign-off comparison can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# The inferred gates get their test pin tied low here. The scan swap in the
# layout flow connects every clock gate test pin to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# HIERARCHY
# The units stay apart until the netlist is written flat, so every cell name
# begins with its unit instance (u_capture._12_) for counting and placement.
set_keep_hierarchy {clock_reset pattern_capture sweep_control correlator accumulator deconvolution normal_equation solver calibration_sequencer control_ring}

# DESIGN
set parameters {}
if {$cmac_count ne "default"} {
    set parameters [list -parameter CMAC_COUNT=$cmac_count]
}
read_rtl -top $top {*}$parameters -blackbox fakeregfile_128x64 -blackbox fakeregfile_64x64 $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An ECO's synthesis builds each operator as the run that the layout came
# from built it, where the operator and what it feeds are unchanged, so that
# the sign-off comparison of the ECO's routed netlist with this one meets
# the same multiplier structure on both sides. The choices file is a report
# and does not change the netlist of the run that writes it.
if {$like_file eq "none"} {
    synthesize -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages -like $like_file
}
report_choices > $out_dir/choices.txt

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/${top}_units.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
