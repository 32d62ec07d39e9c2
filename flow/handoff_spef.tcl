set platform $::env(PLATFORM_DIR)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so the extractor would
# count every via as a short. Each cut takes the platform's value from
# setRC.tcl (kilohms there, ohms in the database).
set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts [format "handoff: %s %.1f ohm" $cut [expr {$kilohms * 1000.0}]]
  }
}
close $file

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
puts "handoff: [file tail $::env(OUT)] extracted from [file tail $::env(DEF)]"
