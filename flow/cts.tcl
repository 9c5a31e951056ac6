source flow/setup.tcl
load_stage $results/3_place.odb
dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks [list $inst [$pin getNet]]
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

# The SRAM takes a buffer of its own beside the leaf buffer, driven from the same net, so that
# its clock pin loads no leaf net and arrives with the flops'.
set memory_buffers 0
foreach entry $memory_clocks {
  lassign $entry inst root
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
    [$inst findITerm clk] connect $best
    continue
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "clkbuf_memory_$memory_buffers"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr memory_buffers
}
detailed_placement
puts "memory clock buffers: $memory_buffers"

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
