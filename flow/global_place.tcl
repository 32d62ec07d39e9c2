set input_db $::env(PNR_DIR)/5_scan_swap.odb
source [file join [file dirname [info script]] load.tcl]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max

# UNCONSTRAINED ENDPOINTS
# Scan inputs stay open until the chains are stitched, a port that forwards a
# clock has no data check, and the first stages behind the asynchronous reset
# pins are bounded by set_max_delay alone, which the timer still lists. Any
# other untimed endpoint stops the flow.
set exempt {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend exempt [get_full_name $source]
  }
}
set block [ord::get_db_block]
set nets [lmap port $async_inputs {[$block findBTerm $port] getNet}]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend exempt [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
file mkdir $pnr_dir/reports
sta::redirect_file_begin $pnr_dir/reports/unconstrained.txt
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set untimed {}
set handle [open $pnr_dir/reports/unconstrained.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]
      && [string map {\\ {}} $pin] ni $exempt} {
    lappend untimed $pin
  }
}
close $handle
if {[llength $untimed] > 0} {
  error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}
save_stage 6_global_place
