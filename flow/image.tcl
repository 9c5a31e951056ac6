set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Placement density over 3 um squares, with macros and pins: the wires of 110,000 cells would
# hide the floorplan, and single cells are below a pixel at this size.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(IMAGE_PNG)
