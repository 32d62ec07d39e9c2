set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS REMOVED AROUND A REGISTER
# Every spare cell within 30 um of the first scan flop of the deconvolution
# goes, so that register is farther than the reach from any cluster.
set target ""
foreach inst [$block getInsts] {
  if {[string match u_deconvolution.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set target $inst
    break
  }
}
lassign [$target getLocation] x y
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] sx sy
  if {abs($sx - $x) + abs($sy - $y) < 30 * $dbu} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spare faults: $removed spare cells removed around [$target getName]"
write_def $::env(BAD_DEF)
