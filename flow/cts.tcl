source flow/setup.tcl
load_stage $results/3_place.odb
dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK GATES OFF THE TREE
# Each SRAM's clock comes through a clock gate of its own in the SRAM wrapper, whose output
# drives the macro's clock pin alone. The tree builder would put those gates on a macro tree
# of their own, clocked well before the flops, so each gate's clock pin is taken off its net
# here and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gated [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    puts "Error: the clock pin of [$inst getName] is not driven by a clock gate"
    exit 1
  }
  set pin [$gate findITerm CLK]
  lappend memory_clocks [list $inst $gate [$pin getNet]]
  $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  -sink_clustering_enable {*}[tool_options cts]

# Leaf nets of a clock: those that drive flops only.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      lappend leaves {*}[leaf_nets [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops && !$others} { lappend leaves $net }
  return $leaves
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    return [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
  }
}

# The SRAM's clock gate takes the place of a buffer of its own beside the leaf buffer nearest
# the macro's clock pin, driven from the same net as that leaf buffer, so that the macro loads
# no leaf net and its clock arrives with the flops'. The gate stands at the clock pin, in the
# tree buffers' SLVT flavour and at the strength of an 8x buffer: the wrapper's 1x gate gave
# the macros' 25 fF clock pins a slew of 203 ps and an arrival 82 ps after the flops'.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set memory_gates 0
foreach entry $memory_clocks {
  lassign $entry inst gate root
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets $root] {
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq ""} {
    set parent $best
  } else {
    set parent [[$leaf_buffer findITerm A] getNet]
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  incr memory_gates
}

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
puts "SRAM clock gates hung on the register tree: $memory_gates"
puts "tree buffers moved off the rail ends beside the SRAMs: $moved_buffers"

# PORT BUDGETS FROM THE BUILT TREE
estimate_parasitics -placement
read_tree_constraints
report_clock_skew > $reports/4_cts_skew.txt

# REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_db $results/4_cts.odb
