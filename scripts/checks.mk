# OWN GATE-LEVEL CHECKS
CHECKS_DIR ?= $(B)/checks
SCAN_NETLIST ?= $(R)/6_final.v
SCAN_CHAINS ?= $(P)/scan_chains.txt
FOUR_STATE_NETLIST ?= $(B)/synth/eridanus.v
FOUR_STATE_SEEDS ?= 1 2
FOUR_STATE_RTL_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: scan-shift four-state four-state-rtl

# SCAN SHIFT
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift --chains $(SCAN_CHAINS)
	$(SIMULATE) -f $(CHECKS_DIR)/scan_shift/files.f +chains=$(CHECKS_DIR)/scan_shift/chains.hex \
	  > $(CHECKS_DIR)/scan_shift/shift.log 2>&1; echo $$? > $(CHECKS_DIR)/scan_shift/shift.status
	python3 scripts/scan_shift.py report $(CHECKS_DIR)/scan_shift

# FOUR-STATE RESET CHECK
# Runs: every flop unknown at the start, one random start per seed, and a random start that
# runs freely for 200 clk cycles before both resets are asserted with the clocks running.
# A random start needs SIMULATE_RANDOM_START from the tools' make include. Without it those
# runs leave no status, and the report fails them.
four_state_random = $(if $(SIMULATE_RANDOM_START),\
  $(SIMULATE) $(call SIMULATE_RANDOM_START,$(3)) -f $(1)/files.f $(4) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status,\
  echo "no random start: SIMULATE_RANDOM_START is not defined" > $(1)/$(2).log)

define four_state_runs
	$(SIMULATE) -f $(1)/files.f > $(1)/x_start.log 2>&1; echo $$? > $(1)/x_start.status
	$(foreach seed,$(2),$(call four_state_random,$(1),random_$(seed),$(seed));)
	$(call four_state_random,$(1),reset_in_operation,1,+cycles_before=200)
	python3 scripts/four_state.py report $(1) x_start $(foreach seed,$(2),random_$(seed)) reset_in_operation
endef

four-state: $(FOUR_STATE_NETLIST)
	python3 scripts/four_state.py prepare $(FOUR_STATE_NETLIST) $(CHECKS_DIR)/four_state
	$(call four_state_runs,$(CHECKS_DIR)/four_state,$(FOUR_STATE_SEEDS))

# The RTL runs take about a second each, so they try more random starts.
four-state-rtl:
	python3 scripts/four_state.py prepare rtl $(CHECKS_DIR)/four_state_rtl
	$(call four_state_runs,$(CHECKS_DIR)/four_state_rtl,$(FOUR_STATE_RTL_SEEDS))
