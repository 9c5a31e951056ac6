name,figure,value
eridanus,bench_re_pair_cycles,15
eridanus,bench_workload_from_ns,38612.8
eridanus,bench_workload_to_ns,74140
eridanus,cell_area_um2,23344.6
eridanus,core_area_um2,43465.3
eridanus,die_area_um2,44425.3
eridanus,excepted_endpoints,93001
eridanus,exceptions,15
eridanus,hold_slack_ns,0.007037
eridanus,max_delays_ns,15.6782
eridanus,period_ns,0.6782
eridanus,power_mw,101.05
eridanus,setup_slack_ns,0.014227
eridanus,synth_cells,130251
eridanus,timed_endpoints,157061
eridanus,wire_length_um,932121
