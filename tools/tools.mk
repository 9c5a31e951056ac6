SYNTHESIZE = gatesyn tools/synth.tcl
PLACE_AND_ROUTE = laypnr -exit
SIMULATE = poppy sim
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module eridanus
export FLOW_TOOL_HOOKS := tools/hooks.tcl

# EQUIVALENCE OF THE FINAL NETLIST WITH THE RTL
# Three proofs, and each must exit 0. The layout job pairs every flop of the routed netlist with
# its namesake in the synthesized one. The word job pairs the synthesized netlist's flops with
# those of synthesis's word-level reading of the RTL (-words), which takes the registers that
# synthesis removed from synthesis's own record. The RTL job reads the RTL apart from synthesis
# (gatesyn ref) and pairs every register by name, so it fails on any register that synthesis
# removed; the RTL holds none that nothing reads.
# All three run even when one fails, so that every verdict is in its log.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Clocks are checked apart (control_rule off), so
# glitches and crossings are left to sign-off.
# EQUIV_NETLIST is the routed netlist to prove: the final stage's by default, the ECO stage's in CI.
EQUIV_JOBS := layout words rtl
EQUIV_NETLIST ?= $(R)/6_final.v

.PHONY: equiv-inputs equiv-independent
equiv-inputs: $(EQUIV_NETLIST)
	rm -rf $(B)/equiv && mkdir -p $(B)/equiv/inputs
	python3 tools/equiv_job.py $(B)/equiv $(EQUIV_NETLIST) $(B)/synth/eridanus.v $(B)/synth/words.v $(PLATFORM_DIR) $(B)/synth/stages
	gatesyn ref --top eridanus --remove-port scan_out --findings $(B)/equiv/inputs/findings.txt \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib --lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	  -o $(B)/equiv/inputs/ref.v $(RTL_FILES) > $(L)/11_ref.log 2>&1 || (tail -20 $(L)/11_ref.log; false)
	test -f $(B)/equiv/inputs/ref.v.boxes || touch $(B)/equiv/inputs/ref.v.boxes

equiv: equiv-inputs
	@failed=""; \
	for job in $(EQUIV_JOBS); do \
	  log=$$(realpath $(L))/11_equiv_$$job.log; \
	  (cd $$(realpath $(B)/equiv) && eqcheck --config $$job.yaml > $$log 2>&1) || { failed="$$failed $$job"; tail -20 $$log; }; \
	  echo "$$job: $$(tail -1 $$log)"; \
	done; \
	test -z "$$failed" || { echo "equivalence proofs without exit 0:$$failed"; false; }

equiv-independent: equiv-inputs
	log=$$(realpath $(L))/11_equiv_rtl.log; cd $$(realpath $(B)/equiv) && eqcheck --config rtl.yaml > $$log 2>&1 || (tail -20 $$log; false)
	tail -1 $(L)/11_equiv_rtl.log
