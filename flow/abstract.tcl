source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $results/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/eridanus.lef
