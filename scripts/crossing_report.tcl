set failures {}
set synchronous {clk_word clk_acc clk_sol}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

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

# EXCEPTION CAPTURE
# Every exception command of the SDC is recorded with its file and line, so
# that a multicycle path can be matched with the comment above it. The SDC is
# read through a one-line wrapper because the timer reports no line numbers
# for the file that read_sdc opens itself.
set exceptions {}
foreach command {set_multicycle_path set_false_path set_clock_groups set_max_delay set_min_delay set_disable_timing} {
  rename $command ::original_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::exceptions [list @COMMAND@ $file $line $args]
    uplevel 1 [list ::original_@COMMAND@ {*}$args]
  }]
}

# The comment lines directly above a line of a file.
proc written_reason {file line} {
  if {$file eq "" || ![file exists $file]} {
    return ""
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set reason {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match "#*" $text]} {
      break
    }
    set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
  }
  return [join $reason " "]
}

# The synchronous clocks that the objects of one -from, -to or -through
# option can stand for.
proc option_clocks {objects} {
  global synchronous register_clock
  set clocks {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        lappend clocks [get_name $object]
      }
      Port {
      }
      Pin {
        set instance [get_full_name [$object instance]]
        if {[dict exists $register_clock $instance]} {
          lappend clocks {*}[dict get $register_clock $instance]
        } else {
          lappend clocks {*}$synchronous
        }
      }
      Instance {
        set instance [get_full_name $object]
        if {[dict exists $register_clock $instance]} {
          lappend clocks {*}[dict get $register_clock $instance]
        } else {
          lappend clocks {*}$synchronous
        }
      }
      default {
        lappend clocks {*}$synchronous
      }
    }
  }
  return [lsort -unique [lmap clock $clocks {expr {$clock in $synchronous ? $clock : [continue]}}]]
}

proc check {} {
  global failures synchronous exceptions register_clock corner parasitics

  set wrapper [file normalize $::env(REPORT).sdc]
  set handle [open $wrapper w]
  puts $handle "source [file normalize $::env(SDC)]"
  close $handle
  set sdc_file $::env(SDC)
  set ::env(SDC) $wrapper
  source [file join [file dirname [info script]] load_layout.tcl]
  set ::env(SDC) $sdc_file
  set exceptions [lmap entry $exceptions {expr {[lindex $entry 1] eq $wrapper ? [continue] : $entry}}]

  set report [open $::env(REPORT) w]
  puts $report "crossing report: $::env(LAYOUT), corner $corner, parasitics $parasitics"
  puts "crossing report: $::env(LAYOUT), corner $corner, parasitics $parasitics"

  # REGISTER CLOCKS
  set register_clock [dict create]
  set clock_pins [dict create]
  foreach clock $synchronous {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "clock $clock is not defined"
    }
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[clock_arrival $pin $clock max] ne {}} {
        dict lappend register_clock [get_full_name [$pin instance]] $clock
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }

  # EXCEPTIONS BETWEEN THE CLOCKS
  # A multicycle path needs a written reason. Every other exception that can
  # reach from one of the three clocks to another cuts or rebounds paths that
  # must be timed as synchronous, and fails.
  set multicycles {}
  foreach entry $exceptions {
    lassign $entry command file line arguments
    set options [dict create -from $synchronous -to $synchronous -through $synchronous]
    set kept {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge key]} {
        incr index
        dict set options -$key [option_clocks [lindex $arguments $index]]
        lappend kept -$key [lindex $arguments $index]
      }
    }
    set from [dict get $options -from]
    set to [dict get $options -to]
    set crossing 0
    foreach launch $from {
      foreach capture $to {
        if {$launch ne $capture && [llength [dict get $options -through]] > 0} {
          set crossing 1
        }
      }
    }
    if {$command eq "set_clock_groups"} {
      set groups [lmap {key value} $arguments {expr {$key eq "-group" ? [option_clocks $value] : [continue]}}]
      set crossing [expr {[llength [lmap group $groups {expr {[llength $group] > 0 ? 1 : [continue]}}]] > 1}]
    }
    if {$command eq "set_disable_timing"} {
      fail "set_disable_timing at [file tail $file]:$line is not allowed while the crossings are reported"
      continue
    }
    if {!$crossing} {
      continue
    }
    if {$command ne "set_multicycle_path"} {
      fail "$command at [file tail $file]:$line removes or rebounds paths between [join $from /] and [join $to /]"
      continue
    }
    set reason [written_reason $file $line]
    if {$reason eq ""} {
      fail "multicycle path at [file tail $file]:$line has no written reason above it"
    }
    set check [expr {"-hold" in $arguments ? "hold" : "setup"}]
    lappend multicycles [list $check $kept "[file tail $file]:$line" $reason]
  }

  # MULTICYCLE ENDPOINTS
  set marked [dict create]
  foreach multicycle $multicycles {
    lassign $multicycle check kept where reason
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach path_end [find_timing_paths {*}$kept -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
      dict set marked $check [get_full_name [get_property $path_end endpoint]] "$where $reason"
    }
  }

  # PATHS
  set table [open $::env(REPORT).paths.tsv w]
  puts $table "check\tlaunch_clock\tcapture_clock\tstartpoint\tendpoint\tlaunch_arrival_ps\tcapture_arrival_ps\tskew_ps\tslack_ps\tmulticycle"
  set counts {}
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach launch $synchronous {
      foreach capture $synchronous {
        if {$launch eq $capture} {
          continue
        }
        set paths 0
        set worst_slack {}
        set worst_skew 0.0
        set multicycle_count 0
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                            -group_path_count 10000000 -endpoint_path_count 1] {
          set startpoint [get_full_name [get_property $path_end startpoint]]
          set endpoint [get_full_name [get_property $path_end endpoint]]
          set start_instance [get_full_name [[get_property $path_end startpoint] instance]]
          set launch_arrival {}
          foreach pin [get_pins -quiet -of_objects [get_cells $start_instance]] {
            if {[dict exists $clock_pins [get_full_name $pin]]} {
              set value [clock_arrival $pin $launch $delay]
              if {$value ne {}} {
                set launch_arrival $value
              }
            }
          }
          if {$launch_arrival eq {}} {
            fail "$check path $startpoint -> $endpoint: no $launch arrival at the launching register"
            continue
          }
          set capture_arrival [ps [$path_end target_clk_delay]]
          set skew [expr {$capture_arrival - $launch_arrival}]
          set slack [get_property $path_end slack]
          set note [expr {[dict exists $marked $check $endpoint] ? [dict get $marked $check $endpoint] : ""}]
          if {$note ne ""} {
            incr multicycle_count
          }
          puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $check $launch $capture $startpoint $endpoint \
            $launch_arrival $capture_arrival $skew $slack $note]
          incr paths
          if {$worst_slack eq {} || $slack < $worst_slack} {
            set worst_slack $slack
          }
          if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
          }
          if {$slack < 0} {
            fail [format "%s %s -> %s: %s -> %s slack %.1f ps" $check $launch $capture $startpoint $endpoint $slack]
          }
        }
        lappend counts [list $check $launch $capture $paths $worst_slack $worst_skew $multicycle_count]
      }
    }
  }
  close $table

  # SUMMARY
  set lines {}
  lappend lines [format "%-6s %-10s %-10s %7s %10s %10s %11s" check launch capture paths slack_ps skew_ps multicycle]
  foreach entry $counts {
    lassign $entry check launch capture paths slack skew multicycle_count
    lappend lines [format "%-6s %-10s %-10s %7d %10s %10.1f %11d" $check $launch $capture $paths \
      [expr {$slack eq {} ? "-" : [format %.1f $slack]}] $skew $multicycle_count]
  }
  lappend lines ""
  if {[llength $multicycles] == 0} {
    lappend lines "multicycle paths between the clocks: none"
  }
  foreach multicycle $multicycles {
    lassign $multicycle check kept where reason
    lappend lines "multicycle $check at $where: $reason"
  }
  lappend lines "one row per endpoint and check in [file tail $::env(REPORT)].paths.tsv"
  foreach line $lines {
    puts $line
    puts $report $line
  }
  foreach text $failures {
    puts $report "FAIL $text"
  }
  close $report
}

if {[catch check message]} {
  fail "the check could not run: $message"
}
if {[llength $failures] > 0} {
  puts "crossing report: [llength $failures] failures"
  exit 1
}
puts "crossing report: passed"
exit 0
