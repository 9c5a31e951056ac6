# MODE
# Functional mode holds the scan shift enable low. It is set ahead of the port delays, which measure the tree under it.
set_case_analysis 0 [get_ports scan_en]

source constraints/eridanus.sdc

# SHIFT ENABLE
set_input_delay {*}$clk_outside -max 339.1 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
