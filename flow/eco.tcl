source flow/setup.tcl
load_stage $results/5_route.odb extracted
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Signal nets that a router report left a marker on.
proc marked_nets {report} {
  set marked {}
  if {![file exists $report]} { return $marked }
  set channel [open $report]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {$name ni {VDD VSS}} { dict set marked $name 1 }
  }
  close $channel
  return $marked
}

# CLOCK CELLS OFF THE RAIL ENDS BESIDE THE SRAMS
# A row that starts at an SRAM's side is fed from one side only, and all the current of the
# cells between the SRAM and the row's first via stack flows along the end of its rails. In the
# layout of tree-3 a root buffer and a leaf buffer in such a stretch east of the RE-delay banks
# drew 21.2 mV (3.03% of VDD) at the rail end. Each tree buffer and RTL clock gate that stands
# between an SRAM's side and the first M2 to M3 via of either of its rails moves past that via,
# and its nets are routed again in the first round.
set dbu [$block getDbUnitsPerMicron]
set stacks [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
proc rail_stack {stacks rail side edge} {
  set best ""
  foreach row_y [dict keys $stacks] {
    if {abs($row_y - $rail) > 20} continue
    foreach x [dict get $stacks $row_y] {
      if {$side eq "east" && $x > $edge && ($best eq "" || $x < $best)} { set best $x }
      if {$side eq "west" && $x < $edge && ($best eq "" || $x > $best)} { set best $x }
    }
  }
  return $best
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set reach [expr {int(16.0 * $dbu)}]
set moved_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match BUF* $name]} {
    set output [$inst findITerm Y]
  } elseif {[string match ICG* $name] && $name ne $memory_gate_master} {
    set output [$inst findITerm GCLK]
  } else {
    continue
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set box_of_cell [$inst getBBox]
  set x [$box_of_cell xMin]
  set rails [list [$box_of_cell yMin] [$box_of_cell yMax]]
  foreach box $macro_boxes {
    if {[$box_of_cell yMin] < [$box yMin] || [$box_of_cell yMax] > [$box yMax]} continue
    if {$x >= [$box xMax] && $x < [$box xMax] + $reach} {
      set side east
      set edge [$box xMax]
    } elseif {[$box_of_cell xMax] <= [$box xMin] && [$box_of_cell xMax] > [$box xMin] - $reach} {
      set side west
      set edge [$box xMin]
    } else {
      continue
    }
    set target ""
    foreach rail $rails {
      set stack [rail_stack $stacks $rail $side $edge]
      if {$stack eq ""} continue
      if {$side eq "east" && [$box_of_cell xMax] > $stack} continue
      if {$side eq "west" && $x < $stack} continue
      if {$side eq "east"} {
        set candidate [expr {$stack + int(0.5 * $dbu)}]
        if {$target eq "" || $candidate > $target} { set target $candidate }
      } else {
        set candidate [expr {$stack - int(0.5 * $dbu) - [$master getWidth]}]
        if {$target eq "" || $candidate < $target} { set target $candidate }
      }
    }
    if {$target ne ""} {
      $inst setLocation $target [lindex [$inst getLocation] 1]
      lappend moved_cells $inst
    }
    break
  }
}
puts "clock cells moved past the first via stack beside the SRAMs: [llength $moved_cells]"

# CLOCK GATE FEEDS
# Each gate listed takes its clock from the input of the tree buffer that feeds it, and that
# buffer goes when nothing else hangs on it. Both nets are routed again in the first round.
# soft_mrc's estimate gate sat one tree buffer deeper than its branch needs: its 48 registers
# arrived 13 ps after those of the products they feed, and with the derates on the two
# branches below their common buffer the paths into m1_real and m1_imag missed setup by up
# to 16.3 ps after three rounds, while the paths into the gate's own registers kept 25.8 ps.
set gate_feed_shortcuts {u_soft_path.u_demapper.u_mrc.u_estimate_gate.u_icg}
set shortcut_nets {}
foreach name $gate_feed_shortcuts {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "clock gate $name is not in the layout" }
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set buffer ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "clock gate $name is not fed by a tree buffer"
  }
  set upper [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  lappend shortcut_nets [$upper getName]
  if {[llength [$feed getITerms]] == 1} {
    puts "clock gate $name: fed from [$upper getName], buffer [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
  } else {
    puts "clock gate $name: fed from [$upper getName]"
    lappend shortcut_nets [$feed getName]
  }
}

# ECO ROUNDS
# Each round repairs what still fails on the extracted wires and routes again only the nets
# that changed or carry a router marker. Rounds stop when nothing fails, or after three.
# Hold counts as failing below the reserve that the block keeps for flat timing at the chip's
# top, and 1 ps over it, because sign-off read the worst hold 0.2 and 0.3 ps under the flow's
# figure on the layouts of tree-1 and tree-3. The constraints are read again after each
# extraction, because the port delays count from the mean clock arrival, which the moved clock
# cells and the new wires shift. Setup counts as failing below a margin over the
# release's aim of +11.9 ps, because the flow's timer, with both corners loaded in one session,
# can read a few ps apart from sign-off's on the same extraction.
set setup_margin 14                    ;# ps
set hold_margin [expr {$hold_reserve + 1}]
set marked [marked_nets $reports/5_route_drc.rpt]
foreach name $shortcut_nets { dict set marked $name 1 }
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set marked [$net getName] 1 }
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "ECO round $round: setup $setup hold $hold, nets with router markers [dict size $marked]"
  if {$setup >= $setup_margin && $hold >= $hold_margin && ![dict size $marked]} break

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold]
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO round $round: nets routed again [dict size $touched]"
  global_route -end_incremental
  if {![dict size $touched]} break
  detailed_route -output_drc $reports/6_eco_drc_$round.rpt -verbose 0
  extract_for_timing
  read_tree_constraints
  set marked [marked_nets $reports/6_eco_drc_$round.rpt]
}

report_stage 6_eco
write_db $results/6_eco.odb
