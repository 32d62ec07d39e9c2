set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

# Cells and macros show the floorplan; the supply straps
# would hide it.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
save_image -width 480 {*}$options $::env(IMAGE)
