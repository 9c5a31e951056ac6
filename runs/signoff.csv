name,figure,value
eridanus,bench_re_pair_cycles,15
eridanus,bench_workload_from_ns,3074.7
eridanus,bench_workload_to_ns,38601.9
eridanus,cell_area_um2,17374.5
eridanus,core_area_um2,43465.3
eridanus,die_area_um2,44425.3
eridanus,excepted_endpoints,316
eridanus,exceptions,14
eridanus,hold_slack_ns,0.00607
eridanus,max_delays_ns,5.6782
eridanus,period_ns,0.6782
eridanus,power_mw,139.147
eridanus,setup_slack_ns,0.013216
eridanus,synth_cells,96626
eridanus,timed_endpoints,93820
eridanus,wire_length_um,742913
