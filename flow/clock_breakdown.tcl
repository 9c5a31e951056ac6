source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(BREAKDOWN_OUT)
file mkdir $out

# HOLD BUFFERS OF ONE STAGE
# With a database named, the session only lists its hold buffers, so that the stages can be compared.
if {[info exists ::env(BREAKDOWN_DB)]} {
  read_db $::env(BREAKDOWN_DB)
  set stage [file rootname [file tail $::env(BREAKDOWN_DB)]]
  set listing [open $out/hold_buffers_$stage.csv w]
  puts $listing "instance,master,x,y"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $listing "[$inst getName],[[$inst getMaster] getName],$x,$y"
  }
  close $listing
  exit
}

# TIMING SESSION
# One corner and one mode a session, on the extracted wires of the final layout.
set corner $::env(BREAKDOWN_CORNER)
set mode $::env(BREAKDOWN_MODE)
set tag ${mode}_$corner
set corner_files(tt) TT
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
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {name edge} {
  return [get_property [get_pins $name] arrival_${edge}_rise]
}

# HOLD CHAINS
# A chain is a hold buffer driven by any other cell or port, with every hold buffer that it
# feeds through other hold buffers. Its loads are the pins beyond its last buffers.
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_name $iterm] }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set input [[$inst findITerm A] getNet]
  set root 1
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set root 0 }
  }
  if {!$root} continue
  set buffers {}
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend buffers [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
  }
  lappend chains [list [$inst getName] [net_driver $input] $buffers $loads]
}
set listing [open $out/hold_chains.csv w]
puts $listing "root,driver,buffers,loads"
foreach chain $chains {
  lassign $chain root driver buffers loads
  puts $listing "$root,$driver,[join $buffers { }],[join $loads { }]"
}
close $listing
puts "hold chains: [llength $chains]"

# Worst early path through each chain to every endpoint behind it.
if {$corner ne "tt"} {
  set paths $out/hold_chain_paths_$tag.json
  file delete $paths
  set start [clock seconds]
  foreach chain $chains {
    report_checks -path_delay min -through [get_pins [lindex $chain 0]/A] -group_path_count 64 \
      -endpoint_path_count 1 -format json >> $paths
  }
  puts "paths through the hold chains: [expr {[clock seconds] - $start}] s"
}

# WORST PATHS
if {$corner ne "tt"} {
  report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format json > $out/hold_worst_$tag.json
}
if {$corner eq "ss" && $mode eq "func"} {
  report_checks -path_delay max -path_group clk -group_path_count 100 -endpoint_path_count 1 -format json > $out/setup_worst_$tag.json
}
if {$mode ne "func"} exit

# CLOCK TREE NODES AND SINKS
# Walks each clock net from its port through buffers, inverters and clock gates, and lists
# every cell of the tree and every clock pin that it reaches.
proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

set nodes [open $out/tree_nodes_$corner.csv w]
puts $nodes "clock,instance,master,level,parent,input_late,output_late,output_early,fanout,x,y"
set sinks [open $out/tree_sinks_$corner.csv w]
puts $sinks "clock,pin,master,level,parent,late,early,slew,x,y"
foreach clock {clk ring_clk} {
  set queue [list [list [[$block findBTerm $clock] getNet] $clock 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x [expr {double($x) / $micron}]
      set y [expr {double($y) / $micron}]
      if {[is_tree_cell $master]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set below [$output getNet]
          set fanout [expr {[llength [$below getITerms]] - 1}]
          set name [pin_name $output]
          puts $nodes [join [list $clock [$inst getName] [$master getName] [expr {$depth + 1}] $parent \
            [arrival [pin_name $iterm] max] [arrival $name max] [arrival $name min] $fanout $x $y] ,]
          lappend queue [list $below [$inst getName] [expr {$depth + 1}]]
        }
        continue
      }
      set name [pin_name $iterm]
      set pin [get_pins $name]
      puts $sinks [join [list $clock $name [$master getName] $depth $parent \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise] $x $y] ,]
    }
  }
}
close $nodes
close $sinks

# PORT REGISTERS
# The first registers behind each data input and the last ones ahead of each data output,
# through combinational cells.
proc first_registers {net direction} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {($direction eq "forward") == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        if {($direction eq "forward") == [$other isOutputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set listing [open $out/port_registers.txt w]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_re_|s_llr_|m_fwd_|m_rpt_|ring_in|ring_out)} $name]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach register [first_registers [$bterm getNet] $direction] {
    puts $listing "$name $register"
  }
}
close $listing
