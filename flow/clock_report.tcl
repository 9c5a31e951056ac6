source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)
set corner_files(tt) TT

# One corner alone, on the extracted wires of the final layout, in functional mode.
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SINKS OF EACH TREE
# Walks each clock net from its port through buffers, inverters and clock gates to the
# clock pins of registers and macros, and notes whether a gate lies on the way.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc tree_sinks {port_name} {
  global block
  set sinks {}
  set queue [list [list [[$block findBTerm $port_name] getNet] 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master] || [string match ICG* [$master getName]]} {
        set below [expr {$gated || [string match ICG* [$master getName]]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $below [expr {$depth + 1}]]
          }
        }
        continue
      }
      if {[$master isBlock]} {
        set kind memory
      } elseif {$gated} {
        set kind gated
      } else {
        set kind free
      }
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $depth]
    }
  }
  return $sinks
}

# PORT REGISTERS
# The first registers behind each data input and the last ones ahead of each data output,
# found by walking the netlist through combinational cells.
proc first_registers {net direction} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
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

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_re_|s_llr_|m_fwd_|m_rpt_|ring_in|ring_out)} $name]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach register [first_registers [$bterm getNet] $direction] {
    dict set port_registers $register 1
  }
}

# REPORT
set report [open $reports/clock_tree_$corner.txt w]
puts $report "clock tree, corner $corner, mode func, extracted wires, late arrivals with the SDC's derates (ps)"
puts $report [format "%-9s %-15s %6s %8s %8s %8s %6s %6s %9s" clock sinks count min mean max skew levels "max slew"]
foreach {clock port} {clk clk ring_clk ring_clk} {
  set classes [dict create]
  foreach sink [tree_sinks $port] {
    lassign $sink name kind depth
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set record [list $arrival $slew $depth]
    dict lappend classes $kind $record
    dict lappend classes all $record
    if {$kind ne "memory" && [dict exists $port_registers [file dirname $name]]} {
      dict lappend classes {port registers} $record
    }
  }
  set mean_all 0.0
  foreach record [dict get $classes all] { set mean_all [expr {$mean_all + [lindex $record 0]}] }
  set mean_all [expr {$mean_all / [llength [dict get $classes all]]}]
  foreach kind {all free gated memory {port registers}} {
    if {![dict exists $classes $kind]} continue
    set records [dict get $classes $kind]
    set arrivals [lsort -real [lmap record $records {lindex $record 0}]]
    set slews [lmap record $records {lindex $record 1}]
    set depths [lsort -integer [lmap record $records {lindex $record 2}]]
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    set count [llength $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts $report [format "%-9s %-15s %6d %8.1f %8.1f %8.1f %6.1f %3d-%-2d %9.1f" $clock $kind $count \
      $low [expr {$sum / $count}] $high [expr {$high - $low}] \
      [lindex $depths 0] [lindex $depths end] [tcl::mathfunc::max {*}$slews]]
  }
  if {[dict exists $classes {port registers}]} {
    set offsets [lmap record [dict get $classes {port registers}] {expr {abs([lindex $record 0] - $mean_all)}}]
    puts $report [format "%-9s port registers from the mean arrival of all sinks: at most %.1f" $clock [tcl::mathfunc::max {*}$offsets]]
  }
}
close $report
