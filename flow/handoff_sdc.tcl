set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc [file normalize $::env(SDC)]

# LIBRARIES
# The Liberty of the layout flow at this corner, the sequential cells from
# SEQ_LIBERTY_DIR, where the clock gate arcs pass scan_clk in shift mode.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $::env(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# LAYOUT
# The routed DEF with the kit's LEF, as sign-off reads it. The helper leaves
# the register files out of the mean clock arrival only in a session that
# knows them as LEF macros.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)
read_spef $::env(SPEF)

# EXCEPTION REASONS
# An exception takes the comment block above it in the source SDC, skipping
# the other commands of its group, as its -comment. write_sdc then carries the
# reason along.
set sdc_lines [split [read [set file [open $source_sdc]]] \n]
close $file

proc reason_above {line} {
  set reason {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::sdc_lines $index]]
    if {[string index $text 0] eq "#"} {
      set words [string trim [string range $text 1 end]]
      if {$words ne [string toupper $words]} {
        set reason [linsert $reason 0 $words]
      }
    } elseif {[llength $reason] || $text eq ""} {
      break
    }
  }
  return [join $reason " "]
}

proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::source_sdc} {
      return [dict get $frame line]
    }
  }
  return 0
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename $command sdc_$command
  proc $command {args} [format {
    set line [sdc_line]
    if {$line && "-comment" ni $args} {
      set reason [reason_above $line]
      if {$reason ne ""} {
        set args [linsert $args 0 -comment $reason]
      }
    }
    set call [linsert $args 0 sdc_%s]
    uplevel 1 $call
  } $command]
}

# CONSTRAINTS
# Read as sign-off reads them on the routed layout: the tree built, clocks
# propagated and the sign-off variables of this mode and corner set. The port
# budgets then take their reference pins from this corner's clock arrivals.
set ::clock_tree_built 1
set slow_fast {SS slow TT typical FF fast}
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $slow_fast $corner]] {
  set ::$name $value
  set ::env($name) $value
}
source $source_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# PLAIN SDC
# Written in the kit's units (ps, fF), in which the source SDC is given.
write_sdc -no_timestamp -digits 6 $::env(OUT)
puts "handoff: [file tail $::env(OUT)] from [file tail $source_sdc], $mode at $corner"

# SLACK OF EVERY ENDPOINT
# Timed here with the source SDC, as the hand-off check's reference for the
# plain one.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set table [open $::env(SLACKS) w]
puts $table "check\tendpoint\tslack_ps"
foreach {side check} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $table [format "%s\t%s\t%.4f" $check [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  puts $table [format "worst_%s\t-\t%.4f" $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
close $table
