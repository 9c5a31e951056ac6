# SCAN STITCHING BY LOCATION
# Chains 0 to 14 take equal shares of the clk flops, in stripes from west to east. Chain 15
# takes the ring_clk flops, so that no chain crosses clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port that clocks a net, through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { set input [$term getNet]; break }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

set core_flops {}
set ring_flops {}
set source_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $source_of $net]} {
    dict set source_of $net [clock_source $net]
  }
  set location [$inst getLocation]
  set entry [list $inst [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  switch [dict get $source_of $net] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "[$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# Snake order: bands of fixed height from south to north, alternating east and west, so that
# each chain ends near the scan ports on the north edge.
proc ordered_by_band {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int($y / $::scan_bin_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed { lindex $item 2 }
}

# Equal shares of the clk flops by x, each share snaked on its own.
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend chains [ordered_by_band [lrange $core_flops $first $last]]
}
lappend chains [ordered_by_band $ring_flops]

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

# Removes the cells that drove a net that nothing reads any more, and so on backwards.
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dangling $input }
  }
}

proc is_first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set report [open $reports/scan_chains.txt w]
set chain 0
foreach members $chains {
  set insts [lmap entry $members { lindex $entry 0 }]

  # A chain never ends on a synchronizer's first stage: such a flop trades places with the nearest other one.
  set end [expr {[llength $insts] - 1}]
  for {set other [expr {$end - 1}]} {[is_first_stage [lindex $insts $end]] && $other >= 0} {incr other -1} {
    if {![is_first_stage [lindex $insts $other]]} {
      set last [lindex $insts $end]
      lset insts $end [lindex $insts $other]
      lset insts $other $last
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }

  # The scan output port keeps its buffer, which now reads the chain's last flop instead of a tie.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $port_net
    $bterm disconnect
    $bterm connect $previous
  }
  remove_dangling $tie_net
  puts $report "chain $chain: [llength $insts] flops, first [[lindex $insts 0] getName], last [[lindex $insts end] getName]"
  incr chain
}
close $report
