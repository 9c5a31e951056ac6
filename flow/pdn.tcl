# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, thin M7 straps under the mesh, and the M8 and M9 mesh, whose M9 straps
# are the block's supply pins. The rails reach M7 by stacks of vias: a stack to M9 would cross
# the M8 strap of the other net. Cuts keep a pitch of 114 nm, which the DRC deck needs
# between M6 and M7 and between M8 and M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$mesh_pitch / 2 - $strap_width}] -pitch $mesh_pitch -offset [expr {$mesh_offset + ($mesh_width - $strap_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114 -max_columns $stack_columns
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAM supply pins run east and west on M4 and join the M7 straps above them.
define_pdn_grid -name memories -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.114

# Where the tool can, rails that run on past their last strap beside the macros get short straps of their own.
pdngen {*}[tool_options pdngen] -failed_via_report $reports/1_floorplan_failed_vias.txt
