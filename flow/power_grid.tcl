set input_db $::env(PNR_DIR)/3_macros.odb
source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Stock rails and M5/M6 straps, then a mesh on M7 to M9. M8 and M9 carry
# power alone, and M9 is fine enough that every bump footprint covers at
# least one strap of its own rail.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the kit's cut spacing (V6 and V8), so the
# cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# BANK GRID
# The eight banks draw most of the current in a narrow cluster, so their M4
# rails get M5 straps at a fine pitch and denser M6 and M7 above them.
set banks [lmap inst [find_macros $bank_pattern] {$inst getName}]
define_pdn_grid -name banks -macro -instances $banks -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE -grid_over_boundary
foreach {layer strap} [list M5 $bank_m5_strap M6 $bank_m6_strap M7 $bank_m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid banks -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid banks -layers {M7 M8}

# STORE GRID
set stores [lmap inst [find_macros [list $spectrum_pattern $normal_pattern]] {$inst getName}]
define_pdn_grid -name stores -macro -instances $stores -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE -grid_over_boundary
lassign $bank_m5_strap width spacing pitch offset
add_pdn_stripe -grid stores -layer M5 -width $width -spacing $spacing -pitch [expr {2 * $pitch}] -offset $offset
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}

pdngen

# CHECKS
file mkdir $pnr_dir/reports
foreach net {VDD VSS} {
  set error_file $pnr_dir/reports/$net.grid_errors
  file delete $error_file
  check_power_grid -net $net -error_file $error_file
  if {[file exists $error_file] && [file size $error_file] > 0} {
    error "$net grid has unconnected parts, see $error_file"
  }
}
save_stage 4_power_grid
