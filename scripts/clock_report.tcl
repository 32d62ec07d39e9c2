set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Late or early arrival of the rising edge of one clock at a clock pin, in ps.
# The pin may see several clocks, so the path tags are read one by one.
proc clock_arrival {pin clock min_max} {
  set best {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {\s(\S+) \^ \(clock} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set arrival [ps [$path arrival]]
      if {$best eq {} || ($min_max eq "max" && $arrival > $best) || ($min_max eq "min" && $arrival < $best)} {
        set best $arrival
      }
    }
    $iterator finish
  }
  return $best
}

proc check {} {
  global failures mode corner parasitics
  source [file join [file dirname [info script]] load_layout.tcl]

  set report [open $::env(REPORT) w]
  proc note {text} {
    upvar report report
    puts $text
    puts $report $text
  }
  note "clock report: $::env(LAYOUT), mode $mode, corner $corner, parasitics $parasitics"

  # LIMITS
  # Caps on the late arrival at SS with the SDC derates, in ps.
  set insertion_cap {clk_word 350 clk_acc 420 clk_sol 420}
  set skew_cap 80
  set synchronous {clk_word clk_acc clk_sol}
  set timed [expr {$mode eq "func" && $corner eq "SS"}]

  # INSERTION DELAY AND SKEW PER DOMAIN
  set arrival [dict create]
  set pin_table [open $::env(REPORT).pins.tsv w]
  puts $pin_table "clock\tpin\tlate_ps\tearly_ps"
  if {$timed} {
    note ""
    note [format "%-10s %7s %10s %10s %10s %8s %8s  %s" clock sinks early_ps late_ps cap_ps skew_ps cap_ps worst_pin]
    # A register clock pin belongs to each of the three clocks that arrives
    # there. The divided clocks stop clk_word at the divider gates, but
    # all_registers still lists their registers under clk_word.
    set sinks [dict create]
    foreach clock $synchronous {
      if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "clock $clock is not defined by $::env(SDC)"
        continue
      }
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
      }
    }
    # Spare flops have their clock pins tied low, so no clock reaches them
    # and they are no sinks.
    note "[llength [get_cells -quiet spare_*]] spare cells on no clock, not counted as sinks"
    set members [dict create]
    dict for {name pin} $sinks {
      set found 0
      foreach clock $synchronous {
        set late [clock_arrival $pin $clock max]
        set early [clock_arrival $pin $clock min]
        if {$late eq {} || $early eq {}} {
          continue
        }
        dict lappend members $clock [list $name $late $early]
        incr found
      }
      if {$found == 0} {
        fail "no rising arrival of clk_word, clk_acc or clk_sol at $name"
      }
    }

    foreach clock $synchronous {
      if {![dict exists $members $clock]} {
        fail "clock $clock reaches no register"
        continue
      }
      set late_list {}
      set early_list {}
      set worst_pin {}
      set worst 0.0
      foreach member [dict get $members $clock] {
        lassign $member name late early
        dict set arrival $clock $name $late
        lappend late_list $late
        lappend early_list $early
        puts $pin_table [format "%s\t%s\t%.1f\t%.1f" $clock $name $late $early]
        if {$late > $worst} {
          set worst $late
          set worst_pin $name
        }
      }
      set cap [dict get $insertion_cap $clock]
      set late_max [tcl::mathfunc::max {*}$late_list]
      set late_min [tcl::mathfunc::min {*}$late_list]
      set early_min [tcl::mathfunc::min {*}$early_list]
      set skew [expr {$late_max - $late_min}]
      note [format "%-10s %7d %10.1f %10.1f %10d %8.1f %8d  %s" $clock [llength $late_list] $early_min $late_max $cap $skew $skew_cap $worst_pin]
      if {$late_max > $cap} {
        set over [llength [lmap value $late_list {expr {$value > $cap ? 1 : [continue]}}]]
        fail [format "%s insertion delay %.1f ps over the %d ps cap at %d sinks" $clock $late_max $cap $over]
      }
      if {$skew > $skew_cap} {
        fail [format "%s skew %.1f ps over the %d ps cap" $clock $skew $skew_cap]
      }
    }
  }
  close $pin_table

  # CROSSING REGISTER PAIRS
  # Every capture register that a path from another of the three clocks
  # reaches, paired with every register of that clock in its fan-in.
  if {$timed} {
    set pair_table [open $::env(REPORT).pairs.tsv w]
    puts $pair_table "launch_clock\tcapture_clock\tlaunch_pin\tcapture_pin\tskew_ps"
    note ""
    note [format "%-10s %-10s %9s %10s %10s %8s  %s" launch capture endpoints pairs worst_ps cap_ps worst_pair]
    foreach launch $synchronous {
      foreach capture $synchronous {
        if {$launch eq $capture || ![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
          continue
        }
        set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                         -group_path_count 10000000 -endpoint_path_count 1]
        set pairs 0
        set endpoints 0
        set worst 0.0
        set worst_pair {}
        set over 0
        foreach path_end $path_ends {
          # A clock gate's enable check has no capture register, so it
          # counts in the crossing report but forms no register pair.
          set end_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
          if {[$path_end is_gated_clock] || ![dict exists $sinks $end_pin]} {
            continue
          }
          if {![dict exists $arrival $capture $end_pin]} {
            fail "capture pin $end_pin has no $capture arrival"
            continue
          }
          set end_arrival [dict get $arrival $capture $end_pin]
          incr endpoints
          foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
            set start_pin [get_full_name $start]
            if {![dict exists $arrival $launch $start_pin]} {
              continue
            }
            set skew [expr {$end_arrival - [dict get $arrival $launch $start_pin]}]
            puts $pair_table [format "%s\t%s\t%s\t%s\t%.1f" $launch $capture $start_pin $end_pin $skew]
            incr pairs
            if {abs($skew) > $skew_cap} {
              incr over
            }
            if {abs($skew) > abs($worst)} {
              set worst $skew
              set worst_pair "$start_pin -> $end_pin"
            }
          }
        }
        note [format "%-10s %-10s %9d %10d %10.1f %8d  %s" $launch $capture $endpoints $pairs $worst $skew_cap $worst_pair]
        if {$endpoints > 0 && $pairs == 0} {
          fail "$launch to $capture: $endpoints endpoints but no launching register found"
        }
        if {$over > 0} {
          fail [format "%s to %s: %d register pairs over the %d ps skew cap, worst %.1f ps" $launch $capture $over $skew_cap $worst]
        }
      }
    }
    close $pair_table
  }

  # CLOCK SLEW
  # The limit comes from set_max_transition -clock_path in the SDC. Without
  # one, the slews are reported and nothing is judged.
  set limit {}
  set sdc [open $::env(SDC)]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
        close $sdc
        error "cannot read the slew limit in: $line"
      }
      set limit [expr {$limit eq {} ? $value : min($limit, $value)}]
    }
  }
  close $sdc
  set slew_table [open $::env(REPORT).slew.tsv w]
  puts $slew_table "pin\tslew_ps"
  set pins 0
  set worst 0.0
  set worst_pin {}
  set over 0
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      puts $slew_table [format "%s\t%.1f" [get_full_name $pin] $slew]
      incr pins
      if {$limit ne {} && $slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  close $slew_table
  if {$pins == 0} {
    fail "no clock tree pins found"
  }
  note ""
  note [format "clock slew: %d tree pins, worst %.1f ps at %s, limit %s" $pins $worst $worst_pin \
    [expr {$limit eq {} ? "none in the SDC" : "$limit ps"}]]
  if {$over > 0} {
    fail [format "%d clock tree pins over the %s ps slew limit, worst %.1f ps" $over $limit $worst]
  }

  note ""
  foreach text $failures {
    puts $report "FAIL $text"
  }
  close $report
}

if {[catch check message]} {
  fail "the check could not run: $message"
}
if {[llength $failures] > 0} {
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: passed"
exit 0
