# Netlist of a stage's database, without the physical-only cells, as the final stage writes it.
# NETLIST_DB names the database and NETLIST_OUT the Verilog file.
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(NETLIST_OUT)
