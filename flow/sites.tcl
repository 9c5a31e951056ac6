# SCRIPTED REGISTER SITES
# Lane registers go into bit-sliced columns and the forward pipeline registers to their pins'
# heights. Each gets a free site nearest its target, is fixed there, and is listed with that site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Free intervals by row, in database units, less every cell that is already placed.
array unset row_segments
array unset row_used
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
    lappend row_used($y) [list [$box xMin] [$box xMax]]
  }
}
set row_ys [lsort -integer [array names row_segments]]

proc site_free {y x0 x1} {
  global row_segments row_used
  set inside 0
  foreach segment $row_segments($y) {
    lassign $segment lo hi
    if {$x0 >= $lo && $x1 <= $hi} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[info exists row_used($y)]} {
    foreach used $row_used($y) {
      lassign $used lo hi
      if {$x0 < $hi && $x1 > $lo} { return 0 }
    }
  }
  return 1
}

# Fixes the instance on the free site nearest to (x, y) in microns, searching rows outwards.
proc place_on_site {inst x y} {
  global row_segments row_used row_ys dbu site_width row_height planned
  set width [[$inst getMaster] getWidth]
  set step [expr {round($site_width * $dbu)}]
  set target_x [expr {round($x * $dbu / $step) * $step}]
  set target_y [expr {round($y * $dbu)}]
  set nearest [lsearch -sorted -integer -bisect $row_ys $target_y]
  set candidates {}
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set index [expr {max($nearest, 0) + $offset}]
    if {$index >= 0 && $index < [llength $row_ys]} {
      lappend candidates [lindex $row_ys $index]
    }
  }
  for {set k 0} {$k < 400} {incr k} {
    foreach row_y $candidates {
      foreach sign {1 -1} {
        set left [expr {$target_x + $sign * $k * $step}]
        if {[site_free $row_y $left [expr {$left + $width}]]} {
          foreach segment $row_segments($row_y) {
            lassign $segment lo hi orient
            if {$left >= $lo && $left + $width <= $hi} { break }
          }
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          lappend row_used($row_y) [list $left [expr {$left + $width}]]
          lappend planned [list [$inst getName] [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
          return
        }
      }
    }
  }
  error "no free site near $x $y for [$inst getName]"
}

set planned {}

# LANE REGISTERS
array unset lane_bits
set rows 0
set lanes 0
foreach inst [$block getInsts] {
  if {![regexp $lane_register_pattern [string map {\\ ""} [$inst getName]] -> row lane kind field bit]} continue
  set order [lsearch $lane_fields $field]
  if {$order < 0} continue
  lappend lane_bits($row,$lane,$kind) [list [expr {$order * 64 + ($bit eq "" ? 0 : $bit)}] $inst]
  set rows [expr {max($rows, $row + 1)}]
  set lanes [expr {max($lanes, $lane + 1)}]
}
lassign $correlator_share west east
set lane_width [expr {($east - $west) * $core_width / max($lanes, 1)}]
set column_pitch [expr {$lane_width / [llength $lane_kinds]}]
set band_height [expr {$core_height / max($rows, 1)}]
foreach key [lsort -dictionary [array names lane_bits]] {
  lassign [split $key ,] row lane kind
  set bits [lsort -integer -index 0 $lane_bits($key)]
  set slot [expr {$first_lane_east ? $lanes - 1 - $lane : $lane}]
  set x [expr {$core_x0 + $west * $core_width + $slot * $lane_width + [lsearch $lane_kinds $kind] * $column_pitch}]
  set bottom [expr {$core_y0 + ($row + 0.5) * $band_height - [llength $bits] * $row_height / 2}]
  set index 0
  foreach entry $bits {
    place_on_site [lindex $entry 1] $x [expr {$bottom + $index * $row_height}]
    incr index
  }
}

# FORWARD PIPELINE
proc pin_height {port} {
  global dbu
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}
foreach inst [$block getInsts] {
  if {![regexp $forward_register_pattern [string map {\\ ""} [$inst getName]] -> stage field bit]} continue
  set port [expr {$stage == 1 ? "s_re_t$field" : "m_fwd_t$field"}]
  if {$bit ne ""} { append port "\[$bit\]" }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$core_x0 + $forward_share($stage) * ($core_width - $width)}]
  place_on_site $inst $x [expr {[pin_height $port] - $row_height / 2}]
}

set plan [open $reports/register_sites.csv w]
puts $plan "instance,x_um,y_um"
foreach entry $planned {
  puts $plan [join $entry ,]
}
close $plan
puts "scripted register sites: [llength $planned]"
