# Hand-off parasitics of the final layout, extracted by OpenROAD from the final DEF with the kit's
# one set of extraction rules. The cut layers take the via resistances that the platform's RC
# settings give (in kilo-ohms there, in ohms on the technology layers).
# The router's own extraction came out 10.4% heavier in net capacitance on the release 1.1
# layout (grid-4 build: 153.1 against 138.7 pF), and this script's file was equal to the SS
# extraction of signoff-release-5 but for the date line (tools/README.rst). The flow's routed
# stages time with this script too (extract_for_timing).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts 0
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilo_ohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilo_ohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts < 8} {
  puts "Error: the platform's RC settings give via resistances for $cuts cut layers, 8 expected"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
