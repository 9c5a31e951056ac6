# PINS
# West and east pins alternate between M4 and M6, north and south pins between M5 and M7,
# each on a track of its own layer.
set track_offset(M4) 0.012
set track_pitch(M4) 0.048
set track_offset(M5) 0.012
set track_pitch(M5) 0.048
set track_offset(M6) 0.016
set track_pitch(M6) 0.064
set track_offset(M7) 0.016
set track_pitch(M7) 0.064

proc on_track {layer value} {
  global track_offset track_pitch
  expr {$track_offset($layer) + $track_pitch($layer) * round(($value - $track_offset($layer)) / $track_pitch($layer))}
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Places ports down an edge from top to bottom, or along it from left to right, evenly between two coordinates.
proc place_edge {edge ports from to layers} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set placed {}
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 [on_track $layer $along]] }
      east { set location [list $die_width [on_track $layer $along]] }
      south { set location [list [on_track $layer $along] 0] }
      north { set location [list [on_track $layer $along] $die_height] }
    }
    if {$port ne ""} {
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      lappend placed $port $layer $location
    }
    incr index
  }
  return $placed
}

set top_edge [expr {$core_margin + $core_height}]
set middle [expr {$die_height / 2}]
set bottom_edge $core_margin

# RE input on the west, north half, bit 0 at the top
set re_ports [concat [bus_bits s_re_tdata 64] [bus_bits s_re_tuser 24] s_re_tlast s_re_tvalid s_re_tready]
set re_placed [place_edge west $re_ports $top_edge $middle $pin_layers_side]

# RE forward on the east, each pin at the height and on the layer of its input pin
foreach {port layer location} $re_placed {
  if {$port eq "s_re_tready"} continue
  set forward [string map {s_re_ m_fwd_} $port]
  place_pin -pin_name $forward -layer $layer -location [list $die_width [lindex $location 1]] -force_to_die_boundary
}

# LLR input on the west, south half
set llr_ports [concat [bus_bits s_llr_tdata 64] s_llr_tlast s_llr_tvalid s_llr_tready]
place_edge west $llr_ports $middle $bottom_edge $pin_layers_side

# Reports on the east, south half
set rpt_ports [concat [bus_bits m_rpt_tdata 64] m_rpt_tlast m_rpt_tvalid m_rpt_tready]
place_edge east $rpt_ports $middle $bottom_edge $pin_layers_side

# Register ring on the south edge, ring_clk in the middle
set ring_ports [concat [bus_bits ring_in 8] ring_in_valid ring_rst_n ring_clk [bus_bits ring_out 8] ring_out_valid]
set ring_span 24.0
set centre [expr {$die_width / 2}]
place_edge south $ring_ports [expr {$centre - $ring_span / 2}] [expr {$centre + $ring_span / 2}] $pin_layers_top

# Clock, reset and test on the north edge, clk in the middle
set test_ports [concat [bus_bits scan_in 16] scan_en rst_n clk [bus_bits scan_out 16]]
set test_span 40.0
place_edge north $test_ports [expr {$centre - $test_span / 2}] [expr {$centre + $test_span / 2}] $pin_layers_top
