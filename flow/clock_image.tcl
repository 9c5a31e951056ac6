set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# CLOCK NETS AND GATES OVER THE FLOORPLAN
# Everything but the macros, the clock nets and the cells that drive them is taken out of the
# session, so that the picture shows the routed tree with its buffers and gates.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![$net isSpecial]} { odb::dbNet_destroy $net }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} { odb::dbInst_destroy $inst }
}
puts "clock nets [llength [$block getNets]], cells kept [llength [$block getInsts]]"
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
