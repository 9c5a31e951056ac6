source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
proc read_views {} {
  global platform vt_flavors macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_timing_views
}

# Liberty of both corners. The kit's FAKE flop views and its second SIMPLE library of the fast
# corner are left out. The SRAMs have a typical view only, which serves both corners.
proc read_timing_views {} {
  global platform corner_names corner_files macro_masters
  define_corners {*}$corner_names
  foreach corner $corner_names {
    set tag $corner_files($corner)
    foreach vt {RVT LVT SLVT} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
        if {[string match *FAKE* $file] || [string match *_250407* $file]} continue
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Options of the place-and-route tool's own, if the tools folder names any for a step.
proc tool_options {step} {
  if {![info exists ::tool_options] && [info exists ::env(FLOW_TOOL_HOOKS)]} {
    source $::env(FLOW_TOOL_HOOKS)
  }
  if {[info exists ::tool_options($step)]} {
    return $::tool_options($step)
  }
  return {}
}

# WIRES
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Every stage after the floorplan starts from the database of the one before. Once the tree is
# built, the SDC is read after the wires have values, because its port delays count from the
# register nearest the mean clock arrival, which the timer finds when the SDC is read.
proc load_stage {db {wires none}} {
  read_timing_views
  read_db $db
  set_wire_values
  switch $wires {
    none {
      read_sdc $::flow_sdc
      return
    }
    placement {
      estimate_parasitics -placement
    }
    extracted {
      extract_for_timing
    }
  }
  read_tree_constraints
}

# The routed stages time with OpenROAD's extraction of the layout (flow/extract.tcl), because
# the router's own extraction came out 10% heavier than sign-off's and its hold slack up to
# 3 ps better. Without a DEF the current database is written out first.
proc extract_for_timing {{def ""} {spef ""}} {
  if {$def eq ""} {
    set def $::results/extracted.def
    write_def $def
  }
  if {$spef eq ""} {
    set spef $::results/extracted.spef
  }
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -exit flow/extract.tcl >& $spef.log
  read_spef $spef
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
}

proc dont_use_cells {} {
  set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc report_stage {name} {
  global reports
  report_tns > $reports/$name.tns.txt
  report_wns >> $reports/$name.tns.txt
  report_worst_slack -max >> $reports/$name.tns.txt
  report_worst_slack -min >> $reports/$name.tns.txt
  report_checks -path_delay max -group_path_count 20 -format end > $reports/$name.setup.txt
  report_checks -path_delay max -digits 1 >> $reports/$name.setup.txt
  report_checks -path_delay min -group_path_count 20 -format end > $reports/$name.hold.txt
  report_checks -path_delay min -digits 1 >> $reports/$name.hold.txt
  report_design_area > $reports/$name.area.txt
}
