source flow/setup.tcl
load_stage $results/3_place.odb
dont_use_cells
set block [ord::get_db_block]

# CLOCK GATES
# Each SRAM's clock comes through a gate of its own in the SRAM wrapper, whose output drives
# the macro's clock pin alone. The gate is swapped for the 8x SLVT gate and placed at that pin,
# because the wrapper's 1x gate gave the macros' 25 fF clock pins a slew of 203 ps. The RTL's
# gates take the SLVT flavour of the tree buffers, so that their delay follows the tree's from
# corner to corner, and each moves to the centre of its flops, so that the tree below it starts
# from the middle of its branch.
set memory_gate [[ord::get_db] findMaster $memory_gate_master]
set branch_gate [[ord::get_db] findMaster $branch_gate_master]
set memory_gates 0
set branch_gates 0
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads {}
  set macro ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro $iterm }
  }
  if {$macro ne ""} {
    $inst swapMaster $memory_gate
    lassign [$macro getAvgXY] found x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr memory_gates
  } else {
    lappend gates [list $inst $loads]
  }
}
foreach entry $gates {
  lassign $entry inst loads
  $inst swapMaster $branch_gate
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  incr branch_gates
}
detailed_placement
puts "SRAM clock gates at their macros' clock pins: $memory_gates"
puts "RTL clock gates at the centres of their flops: $branch_gates"

# CLOCK TREE
# The SRAM gates stay on the clock net, so the tree builder balances each macro's branch
# with the flops' branches.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  -sink_clustering_enable {*}[tool_options cts]

# CLOCK BUFFERS OFF THE RAIL ENDS BESIDE THE SRAMS
# The rows that start at an SRAM's edge are fed from the east or west only, and a tree
# buffer there drew the worst static drop of the block (23.4 mV, 3.3% of VDD, at the east
# edge of the RE-delay banks). Tree buffers within the clearance of an SRAM's side move out
# of it before legalisation.
set rail_end_clearance [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach box $macro_boxes {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    set east [expr {[$box xMax] + $rail_end_clearance}]
    set west [expr {[$box xMin] - $rail_end_clearance - $width}]
    if {$x >= [$box xMax] && $x < $east} {
      $inst setLocation $east $y
      incr moved_buffers
    } elseif {$x <= [$box xMin] && $x > $west} {
      $inst setLocation $west $y
      incr moved_buffers
    }
  }
}
detailed_placement
puts "tree buffers moved off the rail ends beside the SRAMs: $moved_buffers"

# PORT BUDGETS FROM THE BUILT TREE
estimate_parasitics -placement
read_tree_constraints
report_clock_skew > $reports/4_cts_skew.txt

# REPAIR
# Hold is repaired on the routed stages alone, where the clock wires have their real values.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_db $results/4_cts.odb
