# SCAN ENABLE TREE
# The shift enable drives every flop. It gets a balanced tree: sinks are split by place into
# groups of at most scan_en_fanout, each group gets a buffer at its centre, and so on upwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_count 0

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Splits sinks {iterm x y} into groups of near equal size, first across the longer side.
proc split_sinks {sinks parts} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set first [expr {$wide >= $tall ? 1 : 2}]
  set second [expr {3 - $first}]
  set strips [expr {max(1, int(ceil(sqrt($parts))))}]
  set per_strip [expr {int(ceil($parts / double($strips)))}]
  set sorted [lsort -integer -index $first $sinks]
  set groups {}
  set count [llength $sorted]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lsort -integer -index $second [lrange $sorted [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]]
    set size [llength $strip]
    for {set p 0} {$p < $per_strip} {incr p} {
      set group [lrange $strip [expr {$p * $size / $per_strip}] [expr {($p + 1) * $size / $per_strip - 1}]]
      if {[llength $group]} { lappend groups $group }
    }
  }
  return $groups
}

# Drives the sinks from a new buffer at their centre; returns the buffer's input as a sink.
proc drive_group {sinks master} {
  global block tree_count
  set name "scan_en_tree_$tree_count"
  incr tree_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm sx sy
    $iterm disconnect
    $iterm connect $net
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list [$buffer findITerm A] $x $y
}

proc build_tree {sinks} {
  global scan_en_fanout
  set db [ord::get_db]
  while {[llength $sinks] > $scan_en_fanout} {
    set parts [expr {int(ceil([llength $sinks] / double($scan_en_fanout)))}]
    set master [$db findMaster [expr {[llength $sinks] > 4 * $scan_en_fanout * $scan_en_fanout ? "BUFx4_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]]
    set inputs {}
    foreach group [split_sinks $sinks $parts] {
      lappend inputs [drive_group $group $master]
    }
    set sinks $inputs
  }
  return $sinks
}

# Leaves below a net, through the buffers and inverter pairs that placement put in, with their polarity.
proc collect_sinks {net inverted} {
  global removed_cells
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend removed_cells $inst
      if {$output ne "NULL"} {
        lappend leaves {*}[collect_sinks $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
      }
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

# The port keeps its own input buffer; all below it is built anew.
set root [$block findNet scan_en]
set loads [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm Y] getNet]
  }
}
set removed_cells {}
set leaves [collect_sinks $root 0]
set sinks {}
foreach leaf $leaves {
  lassign $leaf iterm inverted
  if {$inverted} {
    error "scan enable reaches [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) inverted"
  }
  $iterm disconnect
  lappend sinks $iterm
}
foreach inst $removed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  $iterm connect $root
}

set placed {}
foreach iterm $sinks {
  lappend placed [list $iterm {*}[pin_location $iterm]]
}
foreach top [build_tree $placed] {
  set iterm [lindex $top 0]
  $iterm disconnect
  $iterm connect $root
}
puts "scan enable tree: $tree_count buffers for [llength $sinks] sinks, [llength $removed_cells] earlier buffers removed"
