set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

proc check_design {} {
  global root platform failures dbu
  foreach name [info globals] {
    global $name
  }

  # DESIGN
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_def $::env(DEF)
  read_sdc $::env(SDC)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # UTILIZATION AND OUTLINE
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_w [microns [$core dx]]
  set core_h [microns [$core dy]]
  set utilization [expr {$area / ($core_w * $core_h)}]
  lassign $utilization_band low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  if {max($core_w / $core_h, $core_h / $core_w) > $max_aspect} {
    fail [format "core %.2f x %.2f um is beyond %.1f:1" $core_w $core_h $max_aspect]
  }

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![on_grid [microns [$box xMin]] $macro_grid_x] || ![on_grid [microns [$box yMin]] $macro_grid_y]} {
      fail "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the macro grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
  }

  # BANK COLUMNS
  # Pairs of columns, each of bank_rows banks: the west column of a pair
  # mirrored and the east one in R0, so that both face the pair's channel.
  # Stores in a column stand east of every bank.
  set banks {}
  foreach inst $macros {
    if {[string match $bank_pattern [$inst getName]]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] == 8} {
    set xs [lsort -integer -unique [lmap inst $banks {[$inst getBBox] xMin}]]
    if {[llength $xs] != 2 * $bank_pairs} {
      fail "banks stand in [llength $xs] columns, expected [expr {2 * $bank_pairs}]"
    } else {
      foreach inst $banks {
        set column [lsearch $xs [[$inst getBBox] xMin]]
        set side [expr {$column % 2 ? "east" : "west"}]
        set orient [expr {$column % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $orient} {
          fail "[$inst getName] in a $side column is [$inst getOrient], its pins must face the channel ($orient)"
        }
      }
      for {set column 0} {$column < [llength $xs]} {incr column} {
        set members [lmap inst $banks {expr {[[$inst getBBox] xMin] == [lindex $xs $column] ? $inst : [continue]}}]
        if {[llength $members] != $bank_rows} {
          fail "bank column $column holds [llength $members] banks, expected $bank_rows"
        }
        if {$column % 2} {
          set west_edge [expr {[lindex $xs [expr {$column - 1}]] + [[[lindex $banks 0] getMaster] getWidth]}]
          set channel [microns [expr {[lindex $xs $column] - $west_edge}]]
          if {abs($channel - $bank_channel) > $macro_grid_x} {
            fail [format "bank channel %d is %.2f um wide, planned %.2f um" [expr {$column / 2}] $channel $bank_channel]
          }
        }
      }
    }
  } else {
    fail "[llength $banks] banks, expected 8"
  }
  foreach inst $macros {
    if {[lsearch $banks $inst] < 0 && [$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], its pins must face west (R0)"
    }
    if {[lsearch $banks $inst] < 0 && $store_arrangement eq "column"} {
      foreach bank $banks {
        if {[[$inst getBBox] xMin] < [[$bank getBBox] xMax]} {
          fail "[$inst getName] stands west of [$bank getName]"
          break
        }
      }
    }
  }
  if {$core_height ne {} && abs($core_h - $core_height) > 1e-3} {
    fail [format "core is %.3f um tall, planned %.3f um" $core_h $core_height]
  }

  # KEEP-OUTS
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
          && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        if {$intruders < 5} {
          fail "[$inst getName] is inside the halo of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells inside macro halos"
  }

  # PIN SIDES
  foreach {side patterns} [list west $west_pins east $east_pins north $north_pins south $south_pins] {
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
          continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        switch $side {
          west  { set ok [expr {[$box xMin] == [$die xMin]}] }
          east  { set ok [expr {[$box xMax] == [$die xMax]}] }
          south { set ok [expr {[$box yMin] == [$die yMin]}] }
          north { set ok [expr {[$box yMax] == [$die yMax]}] }
        }
        if {!$ok} {
          fail "pin [$bterm getName] is not on the $side edge"
        }
      }
    }
  }

  # ROUTING LAYERS
  set limits [open $root/$::env(LIMITS)]
  set text [read $limits]
  close $limits
  regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_signal
  regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> limit_supply
  if {[lindex $signal_layers 1] ne $limit_signal || [lindex $clock_layers 1] ne $limit_signal} {
    fail "signals routed up to [lindex $signal_layers 1], the limit is $limit_signal"
  }
  if {$supply_top_layer ne $limit_supply} {
    fail "supply grid tops out on $supply_top_layer, the limit is $limit_supply"
  }
  set top_level [[[ord::get_db_tech] findLayer $limit_signal] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] has wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[[$wire getTechLayer] getName] in $supply_only_layers} {
          fail "[$net getName] has a special wire on a supply layer"
          break
        }
      }
    }
  }

  # CLOCK DOMAINS
  set domain_of [dict create]
  set sizes {}
  foreach clock $scan_clocks {
    set cells [all_registers -clock [get_clocks $clock] -cells -edge_triggered]
    lappend sizes [list $clock [llength $cells] $cells]
  }
  foreach entry [lsort -integer -index 1 $sizes] {
    foreach cell [lindex $entry 2] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![dict exists $domain_of $name]} {
        dict set domain_of $name [lindex $entry 0]
      }
    }
  }

  # SCAN CHAINS
  # Each chain is traced backwards from its scan output, through buffers,
  # from QN to SI, until it reaches a scan input.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set traced 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set flops {}
    set start {}
    for {set step 0} {$step < 100000} {incr step} {
      if {$net eq "NULL"} {
        break
      }
      set inputs [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? [$term getName] : [continue]}}]
      if {[llength $inputs] > 0} {
        set start [lindex $inputs 0]
        break
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
      } else {
        break
      }
    }
    if {$start ne "scan_in\[$index\]"} {
      fail "scan_out\[$index\] traces back to [expr {$start eq {} ? {no scan input} : $start}]"
    }
    if {[llength $flops] == 0} {
      fail "chain $index holds no flops"
      continue
    }
    incr traced [llength $flops]
    set clocks [lsort -unique [lmap inst $flops {expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}}]]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
      fail "chain $index spans clocks $clocks"
    }

    # The last flop must not take its D straight from an asynchronous domain
    # or pin.
    set last [lindex $flops 0]
    set net [[$last findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set source {}
      foreach term [$net getBTerms] {
        set source [list port [$term getName]]
      }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set source [list cell [$term getInst]]
        }
      }
      if {[lindex $source 0] eq "cell" && [regexp {^(BUF|INV|HB)} [[[lindex $source 1] getMaster] getName]]} {
        set net [[lindex [lmap term [[lindex $source 1] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        continue
      }
      break
    }
    lassign $source kind object
    set own [lindex $clocks 0]
    if {$kind eq "port" && $object in $async_inputs} {
      fail "chain $index ends on [$last getName], a synchronizer first stage on $object"
    } elseif {$kind eq "cell" && [dict exists $domain_of [$object getName]]} {
      set other [dict get $domain_of [$object getName]]
      if {$other ne $own && !($other in $synchronous_clocks && $own in $synchronous_clocks)} {
        fail "chain $index ends on [$last getName], a synchronizer first stage from $other"
      }
    }
  }
  # SPARE CELLS
  # Where the grade plans spare cells, every register other than a spare lies
  # within spare_reach of a cluster's tie cell and no spare is a scan flop.
  # Spare flops are placed after the clock tree, so a placed database has
  # none; a spare scan flop here would be on no chain.
  set spares 0
  set clusters {}
  if {[info exists spare_prefix]} {
    foreach inst [$block getInsts] {
      if {![string match ${spare_prefix}* [$inst getName]]} {
        continue
      }
      incr spares
      if {[string match SDF* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a scan flop"
      }
      if {[string match *_tie [$inst getName]]} {
        set box [$inst getBBox]
        lappend clusters [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $clusters] == 0} {
      fail "no spare cluster"
    }
    set worst 0
    set worst_name ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* $name]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest 1e12
      foreach point $clusters {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_name $name
      }
    }
    if {[microns $worst] > $spare_reach} {
      fail [format "register %s is %.1f um from a spare cluster, over %.1f um" $worst_name [microns $worst] $spare_reach]
    }
    puts [format "checked: %d spare clusters, %d spare cells, farthest register %.1f um (%s)" \
      [llength $clusters] $spares [microns $worst] $worst_name]
  }

  if {$chains != $scan_chain_count} {
    fail "$chains scan outputs, expected $scan_chain_count"
  }
  if {$traced != $scan_flops} {
    fail "$traced of $scan_flops scan flops lie on a chain"
  }
  puts [format "checked: utilization %.1f%%, core %.2f x %.2f um, %d macros, %d chains over %d flops" \
    [expr {100 * $utilization}] $core_w $core_h [llength $macros] $chains $traced]
}

if {[catch check_design message]} {
  fail "the check could not run: $message"
}
if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
