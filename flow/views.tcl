source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)
# The typical view is for integration only; the flow itself times the slow and fast corners.
set corner_files(tt) TT
set views $::env(FLOW_VIEWS)

# One corner alone: with both loaded, the fast view takes the slow corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$corner_files($corner)_nldm_*.lib*] {
    if {[string match *FAKE* $file] || [string match *_250407* $file]} continue
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name eridanus_$corner $views/eridanus_$corner.lib
