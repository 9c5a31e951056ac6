# M9 STRAPS, M8 SEGMENTS AND VIA STACKS
# Lengths are in database units (nm). Every M8 shape with an edge of 1 um or more must keep
# 1 um to any other M8 shape that faces it (M8.S.8 of the DRC deck), so the landings of
# single rails sit in the middle of each strap, away from every segment.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach name {M2 M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
  set grid_layer($name) [$tech findLayer $name]
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row [expr {round($row_height * $dbu)}]
set clearance [expr {round($segment_clearance * $dbu)}]
set half_segment [expr {round($segment_width * $dbu / 2)}]

# VIAS
# The cuts up to V6 are those of the release 1.0 stacks, which passed the DRC deck. The M7
# landing is exactly as wide as the V6 cut and 54 nm tall (M7.W.5 asks for 44).
proc make_via {name shapes} {
  set via [odb::dbVia_create $::block $name]
  foreach {lay x0 y0 x1 y1} $shapes {
    odb::dbBox_create $via $::grid_layer($lay) $x0 $y0 $x1 $y1
  }
  return $via
}
set grid_via(23) [make_via grid_via23 {M2 -71 -9 71 9 V2 -66 -9 -48 9 V2 48 -9 66 9 M3 -66 -14 66 14}]
set grid_via(34) [make_via grid_via34 {M3 -71 -17 71 17 V3 -66 -12 -48 12 V3 48 -12 66 12 M4 -77 -12 77 12}]
set grid_via(45) [make_via grid_via45 {M4 -80 -12 80 12 V4 -69 -12 -45 12 V4 45 -12 69 12 M5 -69 -27 69 27}]
set grid_via(45pin) [make_via grid_via45_pin {M4 -144 -48 144 48 V4 -126 -12 -102 12 V4 -12 -12 12 12 V4 102 -12 126 12 M5 -126 -27 126 27}]
set grid_via(56) [make_via grid_via56 {M5 -23 -27 23 27 V5 -12 -16 12 16 M6 -144 -27 144 27}]
set grid_via(67) [make_via grid_via67 {M6 -144 -27 144 27 V6 -144 -16 144 16 M7 -144 -27 144 27}]
set grid_via(78) [make_via grid_via78 {M7 -144 -27 144 27 V7 -130 -16 -98 16 V7 -16 -16 16 16 V7 98 -16 130 16 M8 -141 -40 141 40}]
set grid_via(89) [make_via grid_via89 {M8 -141 -40 141 40 V8 -77 -20 -37 20 V8 37 -20 77 20 M9 -97 -40 97 40}]
set stack_levels(rail_m8) {23 34 45 56 67 78}
set stack_levels(rail_m9) {23 34 45 56 67 78 89}
set stack_levels(pin_m8) {45pin 56 67 78}
set stack_levels(pin_m9) {45pin 56 67 78 89}
set landing_x 141                      ;# half the M8 landing
set landing_y 40
set strap_margin 97                    ;# V8 cuts of a landing stay 20 nm inside the strap
set stack_spacing 500                  ;# between stacks of one rail or pin, M6 and M7 landings 0.21 um apart

# M9 STRAPS
# VSS and VDD alternate every half pitch. The first strap runs on past the core edge into the
# die's margin, where it keeps its full width.
set columns {}
set pitch [expr {round($strap_pitch * $dbu)}]
set half_strap [expr {round($strap_width * $dbu / 2)}]
set centre [expr {round($strap_offset * $dbu)}]
set net_name VSS
set die [$block getDieArea]
while {$centre - $half_strap < $core_x1} {
  set x0 [expr {max($centre - $half_strap, [$die xMin])}]
  set x1 [expr {min($centre + $half_strap, [$die xMax])}]
  if {$x1 - $x0 >= $half_strap} {
    lappend columns [list $net_name $centre $x0 $x1]
  }
  incr centre [expr {$pitch / 2}]
  set net_name [expr {$net_name eq "VSS" ? "VDD" : "VSS"}]
}
foreach net_name {VDD VSS} {
  set net_columns($net_name) [lsearch -all -inline -index 0 $columns $net_name]
}

# RAILS AND SRAM PINS
set rails {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
}
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "[$inst getName] has orientation $orient"
  }
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net_name [[[$inst findITerm [$mterm getName]] getNet] getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        if {$orient eq "R0"} {
          set x0 [expr {$origin_x + [$box xMin]}]
          set x1 [expr {$origin_x + [$box xMax]}]
        } else {
          set x0 [expr {$origin_x + $width - [$box xMax]}]
          set x1 [expr {$origin_x + $width - [$box xMin]}]
        }
        set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
        lappend pins [list $net_name $y $x0 $x1 [$inst getName]]
      }
    }
  }
}

# M8 SEGMENTS
# A segment runs from one strap of its net to the next, and the net's segments take its two
# tracks in turn. The segment of one net that crosses a strap of the other therefore moves
# to the other track at the next strap, and a landing that it blocks at one strap is free at
# the next.
set end [expr {round($segment_end * $dbu)}]
set track_rows {}
foreach {residue net_name} $segment_tracks {
  lappend tracks($net_name) $residue
}
array unset segments
foreach net_name {VDD VSS} {
  set centres [lsort -integer [lmap column $net_columns($net_name) {lindex $column 1}]]
  for {set j 0} {$j < [llength $centres] - 1} {incr j} {
    set x0 [expr {[lindex $centres $j] + $end}]
    set x1 [expr {[lindex $centres $j+1] - $end}]
    set residue [lindex $tracks($net_name) [expr {$j % 2}]]
    for {set k $residue} {$core_y0 + $k * $row + $half_segment <= $core_y1} {incr k $segment_period} {
      if {$core_y0 + $k * $row - $half_segment < $core_y0} continue
      lappend segments($k) [list $net_name $x0 $x1]
    }
  }
}

# A landing box is blocked by any segment that faces it closer than the clearance, across
# its long edges or past its ends.
proc blocked {y0 y1 x0 x1} {
  set k [expr {round((($y0 + $y1) / 2 - $::core_y0) / double($::row))}]
  for {set track [expr {$k - 12}]} {$track <= $k + 12} {incr track} {
    if {![info exists ::segments($track)]} continue
    set sy [expr {$::core_y0 + $track * $::row}]
    set sy0 [expr {$sy - $::half_segment}]
    set sy1 [expr {$sy + $::half_segment}]
    foreach segment $::segments($track) {
      lassign $segment net sx0 sx1
      if {$x0 < $sx1 && $x1 > $sx0} {
        if {max($sy0 - $y1, $y0 - $sy1) < $::clearance} {
          return 1
        }
      } elseif {$y0 < $sy1 && $y1 > $sy0} {
        if {max($sx0 - $x1, $x0 - $sx1) < $::clearance} {
          return 1
        }
      }
    }
  }
  return 0
}

# The segment of a rail's or pin's own net that holds its whole M8 landing.
proc covering {net_name y x0 x1} {
  set found {}
  set k [expr {round(($y - $::core_y0) / double($::row))}]
  for {set track [expr {$k - 3}]} {$track <= $k + 3} {incr track} {
    if {![info exists ::segments($track)]} continue
    set sy [expr {$::core_y0 + $track * $::row}]
    if {abs($y - $sy) + $::landing_y > $::half_segment} continue
    foreach segment $::segments($track) {
      lassign $segment net sx0 sx1
      if {$net eq $net_name && $x0 < $sx1 && $x1 > $sx0} {
        lappend found [list $sx0 $sx1]
      }
    }
  }
  return $found
}

# The legal landing nearest to start, within 0.2 um of it, clear of the stacks placed so far.
proc free_landing {y start low high placed} {
  for {set offset 0} {$offset <= 200} {incr offset 20} {
    foreach p [list [expr {$start - $offset}] [expr {$start + $offset}]] {
      if {$p < $low || $p > $high} continue
      if {[blocked [expr {$y - $::landing_y}] [expr {$y + $::landing_y}] [expr {$p - $::landing_x}] [expr {$p + $::landing_x}]]} continue
      set near 0
      foreach stack $placed {
        if {abs([lindex $stack 0] - $p) < $::stack_spacing} { set near 1 }
      }
      if {!$near} {
        return $p
      }
    }
  }
  return {}
}

# Stacks of one rail or pin: into the segments that cover it, and to M9 at each strap of its
# net where the landing is free. Margin is half the bottom landing, which stays on the rail
# or pin.
proc place_stacks {net_name y x0 x1 margin step} {
  set placed {}
  foreach segment [covering $net_name $y $x0 $x1] {
    lassign $segment sx0 sx1
    set low [expr {max($x0 + $margin, $sx0 + $::landing_x)}]
    set high [expr {min($x1 - $margin, $sx1 - $::landing_x)}]
    if {$high < $low} continue
    if {$step == 0} {
      set points [list [expr {max($low, min($high, $sx0 + 400))}] [expr {max($low, min($high, $sx1 - 400))}]]
    } else {
      set points {}
      for {set p [expr {$low + 400 > $high ? $low : $low + 400}]} {$p <= $high} {incr p $step} {
        lappend points $p
      }
    }
    foreach p [lsort -integer -unique $points] {
      if {[llength $placed] && abs($p - [lindex $placed end 0]) < $::stack_spacing} continue
      lappend placed [list $p m8]
    }
  }
  foreach column $::net_columns($net_name) {
    lassign $column net centre cx0 cx1
    set low [expr {max($cx0 + $::strap_margin, $x0 + $margin)}]
    set high [expr {min($cx1 - $::strap_margin, $x1 - $margin)}]
    if {$high < $low} continue
    foreach offset $::landing_offsets {
      set start [expr {max($low, min($high, $centre + round($offset * $::dbu)))}]
      set p [free_landing $y $start $low $high $placed]
      if {$p ne ""} {
        lappend placed [list $p m9]
      }
    }
  }
  return $placed
}

# The landing that a rail or pin would have at the first (or last) strap of its net that it
# crosses.
proc best_landing {net_name y x0 x1 margin {side first}} {
  set found {}
  foreach column $::net_columns($net_name) {
    lassign $column net centre cx0 cx1
    set low [expr {max($cx0 + $::strap_margin, $x0 + $margin)}]
    set high [expr {min($cx1 - $::strap_margin, $x1 - $margin)}]
    if {$high >= $low} {
      set found [expr {max($low, min($high, $centre))}]
      if {$side eq "first"} break
    }
  }
  return $found
}

# A piece of a segment is kept only where it still lies under a strap of its net.
proc reaches_strap {net_name x0 x1} {
  foreach column $::net_columns($net_name) {
    lassign $column net centre cx0 cx1
    if {min($x1, $cx1) - max($x0, $cx0) >= 120} {
      return 1
    }
  }
  return 0
}

# Cut every segment that blocks a landing at p, segment_cut either side of it. Pieces that no
# longer reach a strap of their own net are dropped.
proc cut_segments {y p} {
  set cut [expr {round($::segment_cut * $::dbu)}]
  set y0 [expr {$y - $::landing_y}]
  set y1 [expr {$y + $::landing_y}]
  set x0 [expr {$p - $::landing_x}]
  set x1 [expr {$p + $::landing_x}]
  set k [expr {round(($y - $::core_y0) / double($::row))}]
  set count 0
  for {set track [expr {$k - 12}]} {$track <= $k + 12} {incr track} {
    if {![info exists ::segments($track)]} continue
    set sy [expr {$::core_y0 + $track * $::row}]
    if {max($sy - $::half_segment - $y1, $y0 - $sy - $::half_segment) >= $::clearance} continue
    set kept {}
    foreach segment $::segments($track) {
      lassign $segment net sx0 sx1
      if {!($x0 < $sx1 && $x1 > $sx0)} {
        # A segment that ends too close to the landing is shortened.
        set facing [expr {$y0 < $sy + $::half_segment && $y1 > $sy - $::half_segment}]
        if {$facing && $sx1 <= $x0 && $x0 - $sx1 < $::clearance} {
          incr count
          if {[reaches_strap $net $sx0 [expr {$x0 - $cut}]]} {
            lappend kept [list $net $sx0 [expr {$x0 - $cut}]]
          }
        } elseif {$facing && $sx0 >= $x1 && $sx0 - $x1 < $::clearance} {
          incr count
          if {[reaches_strap $net [expr {$x1 + $cut}] $sx1]} {
            lappend kept [list $net [expr {$x1 + $cut}] $sx1]
          }
        } else {
          lappend kept $segment
        }
        continue
      }
      incr count
      if {[reaches_strap $net $sx0 [expr {$x0 - $cut}]]} {
        lappend kept [list $net $sx0 [expr {$x0 - $cut}]]
      }
      if {[reaches_strap $net [expr {$x1 + $cut}] $sx1]} {
        lappend kept [list $net [expr {$x1 + $cut}] $sx1]
      }
    }
    set ::segments($track) $kept
  }
  return $count
}

# STACK PLACEMENT
# Rails and pins that no strap of their net can take get the segments in their way cut,
# and every stack is placed again.
set cuts 0
for {set round 0} {$round < 4} {incr round} {
  set rail_stacks {}
  set pin_stacks {}
  set unjoined {}
  foreach rail $rails {
    lassign $rail net_name y x0 x1
    set placed [place_stacks $net_name $y $x0 $x1 71 0]
    if {![llength $placed]} {
      lappend unjoined [list rail $net_name $y $x0 $x1 71]
    }
    lappend rail_stacks [list $net_name $y $placed]
  }
  foreach pin $pins {
    lassign $pin net_name y x0 x1 inst
    set placed [place_stacks $net_name $y $x0 $x1 144 2000]
    if {![llength $placed]} {
      lappend unjoined [list pin $net_name $y $x0 $x1 144 $inst]
    }
    lappend pin_stacks [list $net_name $y $placed]
  }
  if {![llength $unjoined]} break
  set progress 0
  foreach item $unjoined {
    lassign $item kind net_name y x0 x1 margin
    set p [best_landing $net_name $y $x0 $x1 $margin]
    if {$p ne ""} {
      set count [cut_segments $y $p]
      incr cuts $count
      incr progress $count
    }
  }
  puts "grid: round $round, [llength $unjoined] rails and pins without a stack, $progress segments cut"
  if {!$progress} break
}

# SHAPES
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set supply_wire($net_name) [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set supply_pin($net_name) [odb::dbBPin_create $bterm]
  $supply_pin($net_name) setPlacementStatus FIRM
}
foreach column $columns {
  lassign $column net_name centre x0 x1
  odb::dbSBox_create $supply_wire($net_name) $grid_layer(M9) $x0 $core_y0 $x1 $core_y1 STRIPE
  odb::dbBox_create $supply_pin($net_name) $grid_layer(M9) $x0 $core_y0 $x1 $core_y1
}

# Segments, and a V8 array where each one lies under a strap of its net. The cuts keep 20 nm
# inside both metals.
array set tally {segments 0 arrays 0 rail_m8 0 rail_m9 0 pin_m8 0 pin_m9 0}
set floating {}
foreach track [lsort -integer [array names segments]] {
  set sy [expr {$core_y0 + $track * $row}]
  foreach segment $segments($track) {
    lassign $segment net_name sx0 sx1
    odb::dbSBox_create $supply_wire($net_name) $grid_layer(M8) $sx0 [expr {$sy - $half_segment}] $sx1 [expr {$sy + $half_segment}] STRIPE
    incr tally(segments)
    set arrays 0
    foreach column $net_columns($net_name) {
      lassign $column net centre cx0 cx1
      set x0 [expr {max($sx0, $cx0)}]
      set x1 [expr {min($sx1, $cx1)}]
      set width [expr {$x1 - $x0}]
      set height [expr {2 * $half_segment}]
      if {$width < 120} continue
      set name grid_via89_${width}_$height
      if {![info exists array_via($name)]} {
        set shapes [list M8 0 0 $width $height M9 0 0 $width $height]
        set columns_of_cuts [expr {($width - 80) / 114 + 1}]
        set rows_of_cuts [expr {($height - 80) / 114 + 1}]
        set left [expr {($width - ($columns_of_cuts - 1) * 114 - 40) / 2}]
        set bottom [expr {($height - ($rows_of_cuts - 1) * 114 - 40) / 2}]
        for {set i 0} {$i < $columns_of_cuts} {incr i} {
          for {set j 0} {$j < $rows_of_cuts} {incr j} {
            set cx [expr {$left + $i * 114}]
            set cy [expr {$bottom + $j * 114}]
            lappend shapes V8 $cx $cy [expr {$cx + 40}] [expr {$cy + 40}]
          }
        }
        set array_via($name) [make_via $name $shapes]
      }
      odb::dbSBox_create $supply_wire($net_name) $array_via($name) $x0 [expr {$sy - $half_segment}] STRIPE
      incr arrays
      incr tally(arrays)
    }
    if {!$arrays} {
      lappend floating [list $net_name $sx0 $sy]
    }
  }
}

proc draw_stack {net_name kind x y} {
  foreach level $::stack_levels($kind) {
    odb::dbSBox_create $::supply_wire($net_name) $::grid_via($level) $x $y STRIPE
  }
  incr ::tally($kind)
}
foreach item $rail_stacks {
  lassign $item net_name y placed
  foreach stack $placed {
    lassign $stack x top
    draw_stack $net_name rail_$top $x $y
  }
}
foreach item $pin_stacks {
  lassign $item net_name y placed
  foreach stack $placed {
    lassign $stack x top
    draw_stack $net_name pin_$top $x $y
  }
}

# REPORT
set report [open $reports/1_floorplan_grid.txt w]
foreach channel [list stdout $report] {
  puts $channel "M9 straps: [llength $columns]"
  puts $channel "M8 segments: $tally(segments), cut: $cuts, V8 arrays: $tally(arrays)"
  puts $channel "rails: [llength $rails], stacks into a segment: $tally(rail_m8), to M9: $tally(rail_m9)"
  puts $channel "SRAM pins: [llength $pins], stacks into a segment: $tally(pin_m8), to M9: $tally(pin_m9)"
  puts $channel "rails and pins without a stack: [llength $unjoined]"
  foreach item $unjoined {
    puts $channel "  without a stack: $item"
  }
  puts $channel "M8 pieces without a V8 to M9: [llength $floating]"
}
close $report
if {[llength $unjoined] || [llength $floating]} {
  error "supply grid: [llength $unjoined] rails or SRAM pins without a stack, [llength $floating] M8 pieces without a V8"
}
