# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The grid generator draws the M1 and M2 rails only. It removes M9 straps that it cannot
# join, and it does not pass a stack through an M8 line, so flow/pdn_stacks.tcl draws the
# M8 segments, the M9 straps and every via stack.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen -failed_via_report $reports/1_floorplan_failed_vias.txt

source flow/pdn_stacks.tcl
