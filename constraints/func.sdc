# MODE
# scan_en is 0 throughout functional operation. It changes only in scan test, where clk runs at the
# 100 MHz shift rate, so mode shift times its paths. It is set ahead of the port delays, which measure
# the tree under it.
set_case_analysis 0 [get_ports scan_en]

source constraints/eridanus.sdc
