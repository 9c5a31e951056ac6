SYNTHESIZE = gatesyn tools/synth.tcl
PLACE_AND_ROUTE = laypnr -exit
SIMULATE = poppy sim
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module eridanus
export FLOW_TOOL_HOOKS := tools/hooks.tcl

# EQUIVALENCE OF THE FINAL NETLIST WITH THE RTL
# Two proofs chain the routed netlist to the RTL through the synthesized one: the layout job
# pairs every flop by name, the RTL job follows synthesis's stages. Both must exit 0. The
# checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Clocks are checked apart (control_rule off), so
# glitches and crossings are left to sign-off.
equiv: $(R)/6_final.odb
	rm -rf $(B)/equiv && mkdir -p $(B)/equiv/inputs
	python3 tools/equiv_job.py $(B)/equiv $(R)/6_final.v $(B)/synth/eridanus.v $(PLATFORM_DIR) $(B)/synth/stages
	gatesyn ref --top eridanus --remove-port scan_out --findings $(B)/equiv/inputs/findings.txt \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib --lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	  -o $(B)/equiv/inputs/ref.v $(RTL_FILES) > $(L)/11_ref.log 2>&1 || (tail -20 $(L)/11_ref.log; false)
	test -f $(B)/equiv/inputs/ref.v.boxes || touch $(B)/equiv/inputs/ref.v.boxes
	log=$$(realpath $(L))/11_equiv_layout.log; cd $$(realpath $(B)/equiv) && eqcheck --config layout.yaml > $$log 2>&1 || (tail -20 $$log; false)
	tail -1 $(L)/11_equiv_layout.log
	log=$$(realpath $(L))/11_equiv_rtl.log; cd $$(realpath $(B)/equiv) && eqcheck --config rtl.yaml > $$log 2>&1 || (tail -20 $$log; false)
	tail -1 $(L)/11_equiv_rtl.log
