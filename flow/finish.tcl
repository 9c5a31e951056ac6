source flow/setup.tcl
load_stage $results/6_eco.odb extracted

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# DATABASE, LAYOUT AND NETLIST
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $results/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_for_timing $results/6_final.def $results/6_final.spef
report_stage 6_final
report_clock_skew > $reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
check_setup -verbose > $reports/6_final_check_setup.txt
