set input_db $::env(PNR_DIR)/$::env(STITCH_FROM).odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# A register behind a divider gate also sees clk_word through the gate, so
# each register goes to the smallest of the clocks that reach it.
set domain_of [dict create]
set sizes {}
foreach clock $scan_clocks {
  set cells [all_registers -clock [get_clocks $clock] -cells -edge_triggered]
  lappend sizes [list $clock [llength $cells] $cells]
}
foreach entry [lsort -integer -index 1 $sizes] {
  lassign $entry clock count cells
  foreach cell $cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name $clock
    }
  }
}

set flops [dict create]
set orphans {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    lappend orphans $name
    continue
  }
  dict lappend flops [dict get $domain_of $name] $inst
}
if {[llength $orphans] > 0} {
  error "[llength $orphans] scan flops in no functional clock domain: [lrange $orphans 0 9]"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters alone, from a flop of an
# asynchronous domain or from an asynchronous pin must not end a chain, since
# its output would reach a scan port unsynchronized.
proc d_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      continue
    }
    return [list cell [$driver getName]]
  }
  return {}
}

set first_stages [dict create]
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    lassign [d_source $inst] kind name
    if {($kind eq "port" && $name in $async_inputs)
        || ($kind eq "cell" && [dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock
            && !([dict get $domain_of $name] in $synchronous_clocks && $clock in $synchronous_clocks))} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# CHAINS PER DOMAIN
# Every domain starts with one chain, and each further chain goes to the
# domain whose chains are longest, which shares them out in proportion.
set shares [dict create]
foreach clock [dict keys $flops] {
  dict set shares $clock 1
}
for {set given [dict size $shares]} {$given < $scan_chain_count} {incr given} {
  set longest {}
  foreach clock [dict keys $flops] {
    set length [expr {double([llength [dict get $flops $clock]]) / [dict get $shares $clock]}]
    if {$longest eq {} || $length > [lindex $longest 1]} {
      set longest [list $clock $length]
    }
  }
  dict incr shares [lindex $longest 0]
}
if {[dict size $shares] > $scan_chain_count} {
  error "[dict size $shares] clock domains for $scan_chain_count chains"
}

# ORDER BY LOCATION
# Each chain takes a vertical stripe of its domain, runs north along its
# west half and back south along its east half, so that both ends lie near
# the scan pins on the south edge.
proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

set chains {}
foreach clock [dict keys $flops] {
  set members [lsort -command by_x [dict get $flops $clock]]
  set count [dict get $shares $clock]
  set size [expr {double([llength $members]) / $count}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set part [lrange $members [expr {int(round($stripe * $size))}] [expr {int(round(($stripe + 1) * $size)) - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [lsort -command by_y [lrange $part 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command by_y [lrange $part $half end]]]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $first_stages [[lindex $order $index] getName]]} {incr index -1} {}
    if {$index < 0} {
      error "chain of $clock holds synchronizer first stages alone"
    }
    if {$index != $last} {
      set swap [lindex $order $index]
      lset order $index [lindex $order $last]
      lset order $last $swap
    }
    lappend chains [list $clock $order]
  }
}

# PORT PAIRS
# Chains and port pairs are matched west to east.
proc chain_x {chain} {
  return [lindex [center [lindex [lindex $chain 1] 0]] 0]
}
set chains [lsort -command {apply {{a b} {expr {[chain_x $a] - [chain_x $b]}}}} $chains]
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]

proc new_buffer {name x y} {
  global db block scan_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# STITCH
set chain_file [open $pnr_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tflop"
foreach chain $chains port $ports {
  lassign $chain clock order
  set index [lindex $port 0]

  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_bterm connect $in_net
  }
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set buffer [new_buffer scan_in_buffer_$index [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous

  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }

  # The scan output carries a tie cell from synthesis, through its port
  # buffer or straight. The tie goes, and a buffer takes the chain's end.
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      set others [lmap term [$tie_net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
      if {[llength $others] == 0} {
        foreach term [$tie_net getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    } else {
      $iterm disconnect
      if {[llength [[$driver findITerm [[$iterm getMTerm] getName]] getNet]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
  set buffer [new_buffer scan_out_buffer_$index [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts [format "scan chain %2d: %-8s %5d flops, ends on %s" $index $clock [llength $order] [[lindex $order end] getName]]
}
close $chain_file

# SCAN ENABLE TREE
# Loads are split by recursive bisection into groups of at most the fanout
# limit; each group gets a buffer at its centre, level by level, and one
# buffer at the pin drives the last level.
proc split_group {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $key $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

# Buffers and inverter pairs that synthesis or the placer's repair put on
# the net are taken out first, so the tree is built once, from the flops and
# clock gates. A load behind an odd number of inverters keeps one inverter.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
set inverted_sinks {}
set old_repeaters {}
set queue [list $enable_net 0]
while {[llength $queue] > 0} {
  lassign $queue net parity
  set queue [lrange $queue 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      lappend old_repeaters $inst
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lappend queue [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
    } elseif {$parity} {
      lappend inverted_sinks $iterm
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_repeaters {
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength $inverted_sinks] > 0} {
  lassign [center [[lindex $inverted_sinks 0] getInst]] x y
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_enable_inverter]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $net
  foreach iterm $inverted_sinks {
    $iterm connect $net
  }
  lappend sinks [$inverter findITerm A]
}
set loads {}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lassign [center [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set load_count [llength $loads]
set level 0
set buffer_count 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [split_group $loads $scan_enable_fanout] {
    set x [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
    set buffer [new_buffer scan_enable_buffer_${level}_$group_index $x $y]
    set net [odb::dbNet_create $block scan_enable_${level}_$group_index]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffer_count
  }
  set loads $next
  incr level
}
set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set root [new_buffer scan_enable_buffer_root [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm Y] connect $root_net
foreach load $loads {
  [lindex $load 0] disconnect
  [lindex $load 0] connect $root_net
}
[$root findITerm A] connect $enable_net
incr buffer_count
global_connect

puts "scan enable: $load_count loads, $buffer_count buffers in [expr {$level + 1}] levels, [llength $old_repeaters] earlier repeaters removed"
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off chain ends"
save_stage 7_scan_stitch
