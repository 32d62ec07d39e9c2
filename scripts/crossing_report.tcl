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

# Late arrival of one clock at a clock pin, kept for the next pair.
set arrivals [dict create]
proc arrival {pin clock} {
  global arrivals
  set key [list [get_full_name $pin] $clock]
  if {![dict exists $arrivals $key]} {
    dict set arrivals $key [clock_arrival $pin $clock max]
  }
  return [dict get $arrivals $key]
}

proc slack_text {slack} {
  return [expr {$slack eq {} ? "-" : [format %.1f $slack]}]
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
  global failures synchronous exceptions register_clock corner parasitics table

  set wrapper [file normalize $::env(REPORT).sdc]
  set handle [open $wrapper w]
  puts $handle "source [file normalize $::env(SDC)]"
  close $handle
  set sdc_file $::env(SDC)
  set ::env(SDC) $wrapper
  source [file join [file dirname [info script]] load_layout.tcl]
  set ::env(SDC) $sdc_file
  set exceptions [lmap entry $exceptions {expr {[lindex $entry 1] eq $wrapper ? [continue] : $entry}}]

  puts "crossing pairs: $::env(LAYOUT), corner $corner, parasitics $parasitics"

  # REGISTER CLOCKS
  set register_clock [dict create]
  foreach clock $synchronous {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "clock $clock is not defined"
    }
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[arrival $pin $clock] ne {}} {
        dict lappend register_clock [get_full_name [$pin instance]] $clock
      }
    }
  }

  # Spare flops are on no clock, so they form no pair.
  puts "crossing pairs: [llength [get_cells -quiet spare_*]] spare cells on no clock, left out"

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

  # REGISTER PAIRS
  # One search per direction finds every endpoint that the launching clock
  # reaches. Each register of that clock in the fan-in of those endpoints
  # then gets a search of its own into the capture clock, which gives its
  # worst path to every endpoint, so every register pair is found once.
  set table [open $::env(REPORT) w]
  puts $table "# crossing pairs: $::env(LAYOUT)"
  puts $table "# corner: $corner"
  puts $table "# parasitics: $parasitics"
  if {[llength $multicycles] == 0} {
    puts $table "# multicycle: none"
  }
  foreach multicycle $multicycles {
    lassign $multicycle check kept where reason
    puts $table "# multicycle: $check at $where: $reason"
  }
  puts $table "launch_clock\tcapture_clock\tlaunch_pin\tcapture_pin\tendpoints\tlaunch_ps\tcapture_ps\tskew_ps\tsetup_ps\thold_ps\tmulticycle"

  foreach launch $synchronous {
    foreach capture $synchronous {
      if {$launch eq $capture} {
        continue
      }
      set endpoints [dict create]
      foreach delay {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                            -group_path_count 10000000 -endpoint_path_count 1] {
          dict set endpoints [get_full_name [get_property $path_end endpoint]] [get_property $path_end endpoint]
        }
      }

      set starts [dict create]
      dict for {name pin} $endpoints {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          if {[sta::object_type $start] eq "Pin" && [arrival $start $launch] ne {}} {
            dict set starts [get_full_name $start] $start
          }
        }
      }

      set pairs [dict create]
      set covered [dict create]
      dict for {start_name start} $starts {
        foreach check {setup hold} {
          set delay [expr {$check eq "setup" ? "max" : "min"}]
          foreach path_end [find_timing_paths -from $start -to [get_clocks $capture] -path_delay $delay \
                              -group_path_count 10000000 -endpoint_path_count 1] {
            if {[get_name [get_property $path_end startpoint_clock]] ne $launch} {
              continue
            }
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set capture_pin [get_property $path_end endpoint_clock_pin]
            if {$capture_pin eq "NULL" || $capture_pin eq ""} {
              fail "$launch to $capture: endpoint $endpoint has no capture clock pin"
              continue
            }
            set key [list $start_name [get_full_name $capture_pin]]
            if {![dict exists $pairs $key]} {
              dict set pairs $key [dict create pin $capture_pin endpoints {} setup {} hold {} note {}]
            }
            set slack [get_property $path_end slack]
            set worst [dict get $pairs $key $check]
            if {$worst eq {} || $slack < $worst} {
              dict set pairs $key $check $slack
            }
            set pair_endpoints [dict get $pairs $key endpoints]
            if {$endpoint ni $pair_endpoints} {
              dict set pairs $key endpoints [linsert $pair_endpoints end $endpoint]
            }
            if {[dict exists $marked $check $endpoint]} {
              dict set pairs $key note [dict get $marked $check $endpoint]
            }
            dict set covered $endpoint 1
          }
        }
      }

      # Every endpoint of the direction must belong to some pair.
      dict for {name pin} $endpoints {
        if {![dict exists $covered $name]} {
          fail "$launch to $capture: endpoint $name has no $launch register among its startpoints"
        }
      }

      dict for {key pair} $pairs {
        lassign $key start_name capture_name
        set launch_arrival [arrival [dict get $starts $start_name] $launch]
        set capture_arrival [arrival [dict get $pair pin] $capture]
        if {$capture_arrival eq {}} {
          fail "$launch to $capture: no $capture arrival at $capture_name"
          continue
        }
        puts $table [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s" $launch $capture $start_name $capture_name \
          [llength [dict get $pair endpoints]] $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}] \
          [slack_text [dict get $pair setup]] [slack_text [dict get $pair hold]] [dict get $pair note]]
      }
      puts [format "crossing %s -> %s: %d endpoints, %d launching registers, %d pairs" $launch $capture \
        [dict size $endpoints] [dict size $starts] [dict size $pairs]]
    }
  }
  close $table
}

if {[catch check message]} {
  fail "the check could not run: $message"
}

# The table ends with the failures and a status line, so that a session
# that stopped early leaves a table without one.
if {[info exists table]} {
  catch {close $table}
}
if {[info exists ::env(REPORT)]} {
  set table [open $::env(REPORT) a]
  foreach text $failures {
    puts $table "# FAIL $text"
  }
  puts $table "# status: [expr {[llength $failures] > 0 ? "failed" : "passed"}]"
  close $table
}
set session "crossing pairs at [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]"
if {[llength $failures] > 0} {
  puts "$session: [llength $failures] failures"
  exit 1
}
puts "$session: passed"
exit 0
