source flow/setup.tcl
load_stage $results/2_scan.odb
dont_use_cells

source flow/sites.tcl

# Every port that switches gets its own buffer.
buffer_ports

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $place_density -routability_driven -timing_driven
source flow/stitch.tcl
source flow/scan_tree.tcl

# Scripted registers keep their size, so that they stay on their sites.
foreach entry $planned {
  set_dont_touch [lindex $entry 0]
}

# REPAIR
# Other nets with many readers get buffer trees of the same fan-out as the shift enable's.
set_max_fanout $scan_en_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
write_db $results/3_place.odb
write_def $results/3_place.def
