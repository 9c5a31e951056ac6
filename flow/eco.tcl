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

# CLOCK GATES OFF THE RAIL ENDS BESIDE THE SRAMS
# The rows that start at an SRAM's edge are fed from one side only. The RTL's clock gates stand
# at the centre of their flops, and the RE-delay read gate came to lie 1.2 um from the banks'
# east edge, where it drew 21.2 mV (3.03% of VDD) in the layout of tree-3. A gate within 3 um of
# an SRAM's side moves out of that strip, and its nets are routed again in the first round.
set clearance [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set moved_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [$master getName] eq $memory_gate_master} continue
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    set east [expr {[$box xMax] + $clearance}]
    set west [expr {[$box xMin] - $clearance - [$master getWidth]}]
    if {$x >= [$box xMax] && $x < $east} {
      $inst setLocation $east $y
      lappend moved_gates $inst
    } elseif {$x <= [$box xMin] && $x > $west} {
      $inst setLocation $west $y
      lappend moved_gates $inst
    }
  }
}
puts "clock gates moved off the rail ends beside the SRAMs: [llength $moved_gates]"

# ECO ROUNDS
# Each round repairs what still fails on the extracted wires and routes again only the nets
# that changed or carry a router marker. Rounds stop when nothing fails, or after three.
# Hold counts as failing below the reserve that the block keeps for flat timing at the chip's
# top, and 1 ps over it, because sign-off read the worst hold 0.2 and 0.3 ps under the flow's
# figure on the layouts of tree-1 and tree-3. Setup counts as failing below a margin over the
# release's aim of +11.9 ps, because the flow's timer, with both corners loaded in one session,
# can read a few ps apart from sign-off's on the same extraction.
set setup_margin 14                    ;# ps
set hold_margin [expr {$hold_reserve + 1}]
set marked [marked_nets $reports/5_route_drc.rpt]
foreach inst $moved_gates {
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
  set marked [marked_nets $reports/6_eco_drc_$round.rpt]
}

report_stage 6_eco
write_db $results/6_eco.odb
