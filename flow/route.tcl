source flow/setup.tcl
load_stage $results/4_cts.odb placement
dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin [expr {$hold_reserve + $hold_route_allowance}] {*}[tool_options hold]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 0
check_antennas -report_file $reports/5_route_antennas.rpt

report_stage 5_route
write_db $results/5_route.odb
