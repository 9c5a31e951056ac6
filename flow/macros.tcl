# MACROS
# Groups are found by unit and master, so the script follows the RTL's instance names.
proc macros_of {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master macro under $unit"
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

# Origin of a column of macros centred in the core's height, on the row and M4 track grid.
# Stacked macros keep one grid step apart: abutted, the M4 wires to their end pins break the spacing rule.
proc column_bottom {count height} {
  global core_margin core_height macro_grid_y
  snap [expr {$core_margin + ($core_height - $count * $height - ($count - 1) * $macro_grid_y) / 2}] $macro_grid_y
}

proc place_column {insts x orientation} {
  if {![llength $insts]} return
  set master [[lindex $insts 0] getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set y [column_bottom [llength $insts] $height]
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $::macro_grid_y}]
  }
}

# The fakeram pins all sit on the west edge (M4): R0 faces west, MY faces east.
# MX is never used, because it moves the pins off the M4 tracks.
set ram256_width 16.72
set ram128_width 16.72

# A: RE delay, three macros stacked at the west, pins east towards the rotator bank
set region_a_x [snap [expr {$core_margin + $west_strip}] $site_width]
place_column [macros_of u_re_delay fakeram_256x64] $region_a_x MY

# B and C: two columns back to back, west column facing west, east column facing east
foreach {unit share} [list u_reports $region_share(candidates) u_soft_path $region_share(soft_bits)] {
  set insts [macros_of $unit fakeram_256x64]
  set half [expr {[llength $insts] / 2}]
  set centre [snap [expr {$core_margin + $share * $core_width}] $site_width]
  place_column [lrange $insts 0 [expr {$half - 1}]] [expr {$centre - $ram256_width}] R0
  place_column [lrange $insts $half end] $centre MY
}

# D: path memories in two columns of four, both facing the polar core between them
set insts [macros_of u_polar fakeram7_128x64]
set centre [snap [expr {$core_margin + $region_share(polar) * $core_width}] $site_width]
set gap [snap [expr {$polar_core_width / 2}] $site_width]
place_column [lrange $insts 0 3] [expr {$centre - $gap - $ram128_width}] MY
place_column [lrange $insts 4 7] [expr {$centre + $gap}] R0
