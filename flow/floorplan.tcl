source flow/setup.tcl
read_views
read_verilog $::env(FLOW_NETLIST)
link_design eridanus
read_sdc $flow_sdc
set_wire_values
dont_use_cells

# OUTLINE FROM THE NETLIST AREA
# Flops are counted at the area of their scan twin, which replaces them right after this stage.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
# Taps come at both ends of every row and every tap_distance along it; two passes settle their share.
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
  set tap_total [expr {round($core_height / $row_height) * (2 + $core_width / $tap_distance) * $tap_area}]
}
# The outline was fixed at RTL freeze. Later netlists keep it, and their utilization follows.
puts "core from this netlist at [expr {100 * $utilization}]%: $core_width x $core_height um, frozen: $frozen_core um"
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set outline [open $reports/floorplan_outline.txt w]
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "tap_area_um2 [format %.1f $tap_total]"
puts $outline "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
close $outline

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pdn.tcl

# TIE CELLS
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

report_stage 1_floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
