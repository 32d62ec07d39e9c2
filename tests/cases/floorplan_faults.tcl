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

# BANK TURNED AWAY FROM THE CHANNEL
set bank [lindex [lmap inst [$block getInsts] {expr {[string match {u_accumulator?u_bank_0?*} [$inst getName]] ? $inst : [continue]}}] 0]
set box [$bank getBBox]
set corner [list [$box xMin] [$box yMin]]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM

# TAP PIN ON THE NORTH EDGE
set bterm [$block findBTerm "tap_data\[5\]"]
set bpin [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 240}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# CELL IN A HALO
set box [$bank getBBox]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$box xMax] + $dbu / 2}] [$box yMin]
    break
  }
}

# TWO CHAINS CROSSED
# The flops at the ends of chains 0 and 15 trade scan inputs.
proc chain_end {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}
set first [[chain_end 0] findITerm SI]
set second [[chain_end 15] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_def $::env(BAD_DEF)
