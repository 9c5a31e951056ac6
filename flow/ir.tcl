source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if {[string match *FAKE* $file] || [string match *_250407* $file]} continue
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
set_case_analysis 0 [get_ports scan_en]
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# M8 and M9 carry no resistance in the kit's LEF; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

report_power > $reports/ir_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports/ir_sources_$net.csv -voltage_file $reports/ir_$net.csv > $reports/ir_$net.txt
}
