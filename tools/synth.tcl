set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# RVT comes first and sets the units. Leakage is priced, so LVT and SLVT are taken only where a path needs them.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Every flop must have a scan twin (SDFH), so DFFHQx4, the negative-edge and the set-reset flops are barred.
# Latches, scan flops and clock gates come only from the RTL's own instances. The smallest
# drive strengths are barred too, as the kit's own flow does, to ease routing.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
# Values that the language leaves open (x) are fixed as the design is read, so that the
# word-level reference below does what the netlist does.
read_rtl -undefined fixed -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
set_register_policy keep
set_keep_registers
set_flatten_separator .

# The units stay apart, so that cells can be counted per unit in the flat netlist. Every unit
# boundary is registered, so little is lost.
set_keep_hierarchy {register_ring re_ingress re_delay correlator_array detector uci_reports soft_path polar_decoder}
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages and the word-level reference (flops under the netlist's names) serve the
# equivalence proof only; they do not change the netlist.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -words $out/words.v

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/eridanus.v
