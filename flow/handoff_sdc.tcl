source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set mode $::env(SDC_MODE)

# The mode files place the port budgets at the register nearest the mean clock arrival, which
# only the built tree tells. The timer writes them out with that register named, so the
# hand-off copy stands alone.
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(FLOW_VIEWS)/eridanus_$mode.sdc

# The writer leaves out the on-chip variation derates, so they are copied from the source.
set source [open constraints/eridanus.sdc]
set derates [lsearch -all -inline [split [read $source] \n] {set_timing_derate *}]
close $source
set handoff [open $::env(FLOW_VIEWS)/eridanus_$mode.sdc a]
puts $handoff "\n# On-chip variation"
puts $handoff [join $derates \n]
close $handoff
