B ?= build/eridanus
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMETERS ?=
SYNTH_EFFORT ?= medium
SYNTH_SLVT_PRICE ?= 0.04

R := $(B)/results
P := $(B)/reports
L := $(B)/logs
S := $(B)/stamps
V := $(B)/views

include tools/tools.mk
include scripts/checks.mk
.DEFAULT_GOAL := all

export PLATFORM_DIR FLOW_THREADS
export FLOW_RESULTS := $(R)
export FLOW_REPORTS := $(P)
export FLOW_VIEWS := $(V)
export FLOW_NETLIST := $(B)/synth/eridanus.v

SETUP := flow/setup.tcl flow/settings.tcl flow/extract.tcl constraints/eridanus.sdc tools/hooks.tcl
STAMP := scripts/content_stamp.sh

.PHONY: bench-kit-models clock-breakdown signoff ci unit unit-tables unit-polar unit-detector unit-re-path unit-report-count unit-polar-rtl unit-sram-gate unit-ring unit-rm-decoder unit-soft-mrc unit-listed-misses cases all synth floorplan scan place cts route eco final gds views image clock-report checks early ci-flow power-sources ir equiv clean-flow FORCE
all: gds views image checks clock-report

$(B)/synth $(R) $(P) $(L) $(S) $(V):
	mkdir -p $@

# SYNTHESIS
$(S)/synth.sum: FORCE | $(S)
	@$(STAMP) $@ $(RTL_FILES) constraints/eridanus.sdc tools/synth.tcl $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_SLVT_PRICE)
$(B)/synth/eridanus.v: $(S)/synth.sum | $(B)/synth $(L)
	SYNTH_TOP=eridanus SYNTH_RTL="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_SDC=constraints/eridanus.sdc \
	SYNTH_OUT=$(B)/synth SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
	$(SYNTHESIZE) > $(L)/0_synth.log 2>&1 || (tail -20 $(L)/0_synth.log; false)
	python3 scripts/unit_cells.py $@ > $(B)/synth/unit_cells.txt
synth: $(B)/synth/eridanus.v

# LAYOUT STAGES
# Each stage reads the database of the one before and runs again only when the content of its inputs changes.
define stage
$(S)/$(1).sum: $(2) FORCE | $(S)
	@$(STAMP) $$@ $(2) $(3) $(SETUP) $(FLOW_THREADS)
$(R)/$(1).odb: $(S)/$(1).sum | $(R) $(P) $(L)
	$(PLACE_AND_ROUTE) $(4) > $(L)/$(1).log 2>&1 || (tail -20 $(L)/$(1).log; false)
endef

$(eval $(call stage,1_floorplan,$(B)/synth/eridanus.v,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_stacks.tcl,flow/floorplan.tcl))
$(eval $(call stage,2_scan,$(R)/1_floorplan.odb,flow/scan.tcl,flow/scan.tcl))
$(eval $(call stage,3_place,$(R)/2_scan.odb,flow/place.tcl flow/sites.tcl flow/stitch.tcl flow/scan_tree.tcl,flow/place.tcl))
$(eval $(call stage,4_cts,$(R)/3_place.odb,flow/cts.tcl,flow/cts.tcl))
$(eval $(call stage,5_route,$(R)/4_cts.odb,flow/route.tcl,flow/route.tcl))
$(eval $(call stage,6_eco,$(R)/5_route.odb,flow/eco.tcl,flow/eco.tcl))
$(eval $(call stage,6_final,$(R)/6_eco.odb,flow/finish.tcl,flow/finish.tcl))

# The final stage writes its netlist with its database. CI proves the ECO stage's netlist, which
# differs from the final one only by fill cells, which neither netlist holds, so that CI needs
# no final stage (about a quarter of an hour of extraction and reports).
$(R)/6_final.v: $(R)/6_final.odb ;
$(R)/6_eco.v: $(R)/6_eco.odb flow/netlist.tcl
	NETLIST_DB=$(R)/6_eco.odb NETLIST_OUT=$@ $(PLACE_AND_ROUTE) flow/netlist.tcl > $(L)/6_eco_netlist.log 2>&1 || (tail -20 $(L)/6_eco_netlist.log; false)

floorplan: $(R)/1_floorplan.odb
scan: $(R)/2_scan.odb
place: $(R)/3_place.odb
cts: $(R)/4_cts.odb
route: $(R)/5_route.odb
eco: $(R)/6_eco.odb
final: $(R)/6_final.odb

# GDS AND HAND-OFF VIEWS
$(B)/eridanus.gds: $(R)/6_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(R)/6_final.def $@ > $(L)/7_gds.log 2>&1 || (tail -20 $(L)/7_gds.log; false)
gds: $(B)/eridanus.gds

# The timing views come from the functional constraints without driving cells, one corner a session.
$(B)/views_timing.sdc: constraints/eridanus.sdc
	( echo 'set_case_analysis 0 [get_ports scan_en]'; sed '/set_driving_cell/d' $< ) > $@
$(V)/eridanus_%.lib: $(R)/6_final.odb $(V)/eridanus.spef $(B)/views_timing.sdc flow/views.tcl | $(V)
	VIEW_CORNER=$* VIEW_SDC=$(B)/views_timing.sdc VIEW_SPEF=$(V)/eridanus.spef $(PLACE_AND_ROUTE) flow/views.tcl > $(L)/8_views_$*.log 2>&1 || (tail -20 $(L)/8_views_$*.log; false)
$(V)/eridanus_%.sdc: $(R)/6_final.odb constraints/%.sdc constraints/eridanus.sdc flow/handoff_sdc.tcl | $(V)
	SDC_MODE=$* $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl > $(L)/8_sdc_$*.log 2>&1 || (tail -20 $(L)/8_sdc_$*.log; false)
$(V)/eridanus.lef: $(R)/6_final.odb flow/abstract.tcl | $(V)
	$(PLACE_AND_ROUTE) flow/abstract.tcl > $(L)/8_abstract.log 2>&1 || (tail -20 $(L)/8_abstract.log; false)

# One SPEF serves every corner. The kit has one set of extraction rules, and the sign-off
# extraction writes the same file for SS, TT and FF. The hand-off SPEF, and the timing views
# written from it, come from OpenROAD's extraction of the final DEF, which equals sign-off's
# (flow/extract.tcl).
$(V)/eridanus.spef: $(R)/6_final.odb flow/extract.tcl | $(V)
	EXTRACT_DEF=$(R)/6_final.def EXTRACT_SPEF=$@.part openroad -exit flow/extract.tcl > $(L)/8_extract.log 2>&1 || (tail -20 $(L)/8_extract.log; false)
	grep -q '^\*D_NET' $@.part || (echo "hand-off SPEF without nets"; false)
	mv $@.part $@
views: $(V)/eridanus.spef $(V)/eridanus_ss.lib $(V)/eridanus_tt.lib $(V)/eridanus_ff.lib $(V)/eridanus.lef $(V)/eridanus_func.sdc $(V)/eridanus_shift.sdc $(B)/eridanus.gds
	cp $(R)/6_final.v $(V)/eridanus.v
	cp $(B)/eridanus.gds $(V)/eridanus.gds

# CLOCK TREE REPORT
# Insertion delay, skew, levels and slew of each tree by kind of sink, one corner a session.
$(P)/clock_tree_%.txt: $(R)/6_final.odb flow/clock_report.tcl constraints/func.sdc constraints/eridanus.sdc
	VIEW_CORNER=$* $(PLACE_AND_ROUTE) flow/clock_report.tcl > $(L)/8_clock_$*.log 2>&1 || (tail -20 $(L)/8_clock_$*.log; false)
clock-report: $(P)/clock_tree_ss.txt $(P)/clock_tree_tt.txt $(P)/clock_tree_ff.txt

# HOLD BUFFERS AND CLOCK TREE BREAKDOWN
# Hold buffers by stage, class and corner, the tree's branches per corner and the worst paths,
# one corner and mode a session, into reports/breakdown. It reads the databases as they stand,
# so that a build made at another thread count is not made again.
BREAKDOWN_STAGES := 3_place 4_cts 5_route 6_eco 6_final
BREAKDOWN_RUNS := func:ss func:tt func:ff shift:ss shift:ff
clock-breakdown: | $(P)
	for stage in $(BREAKDOWN_STAGES); do test -f $(R)/$$stage.odb || { echo "no $(R)/$$stage.odb"; exit 1; }; done
	mkdir -p $(P)/breakdown
	for stage in $(BREAKDOWN_STAGES); do \
	  BREAKDOWN_DB=$(R)/$$stage.odb BREAKDOWN_OUT=$(P)/breakdown $(PLACE_AND_ROUTE) flow/clock_breakdown.tcl > $(L)/12_breakdown_$$stage.log 2>&1 || exit 1; \
	done
	for run in $(BREAKDOWN_RUNS); do \
	  BREAKDOWN_MODE=$${run%:*} BREAKDOWN_CORNER=$${run#*:} BREAKDOWN_OUT=$(P)/breakdown \
	  $(PLACE_AND_ROUTE) flow/clock_breakdown.tcl > $(L)/12_breakdown_$${run%:*}_$${run#*:}.log 2>&1 || exit 1; \
	done
	python3 scripts/clock_breakdown.py $(P)/breakdown $(P)/breakdown

# PICTURE
image: $(R)/6_final.odb $(B)/eridanus_routing.png
	IMAGE_DEF=$(R)/6_final.def IMAGE_PNG=$(B)/eridanus.png QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(L)/9_image.log 2>&1
	IMAGE_DEF=$(R)/6_final.def IMAGE_PNG=$(B)/eridanus_clock.png QT_QPA_PLATFORM=offscreen openroad -exit flow/clock_image.tcl > $(L)/9_clock_image.log 2>&1 || (tail -20 $(L)/9_clock_image.log; false)

$(B)/eridanus_routing.png: $(B)/eridanus.gds flow/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/gds_picture.py $< $@ > $(L)/9_routing_image.log 2>&1 || (tail -20 $(L)/9_routing_image.log; false)

# POWER FEED POINTS AND DROP ESTIMATE
# The feed points go under [power] in signoff/eridanus.toml whenever the outline or the straps change.
power-sources: $(R)/6_final.odb
	python3 scripts/power_sources.py $(R)/6_final.def

ir: $(R)/6_final.odb
	python3 scripts/power_sources.py $(R)/6_final.def VDD 0.7 > $(P)/ir_sources_VDD.csv
	python3 scripts/power_sources.py $(R)/6_final.def VSS 0.0 > $(P)/ir_sources_VSS.csv
	$(PLACE_AND_ROUTE) flow/ir.tcl > $(L)/10_ir.log 2>&1 || (tail -20 $(L)/10_ir.log; false)
	grep -A9 'IR report' $(L)/10_ir.log

# OWN CHECKS
checks: $(R)/6_final.odb
	python3 scripts/check_slvt.py $(R)/6_final.v
	python3 scripts/check_utilization.py $(R)/1_floorplan.def
	python3 scripts/check_sites.py $(R)/6_final.def $(P)/register_sites.csv
	python3 scripts/check_floorplan.py $(R)/6_final.def $(P)/scan_chains.txt

# The specification's limits on the placed design, before routing.
early: $(R)/3_place.odb
	signoff run signoff/eridanus.toml --early $(R)/3_place.def

# Flow checks for CI: full size through detailed routing, the floorplan and scan rules and the early sign-off.
ci-flow: $(R)/6_eco.odb early
	python3 scripts/check_floorplan.py $(R)/3_place.def $(P)/scan_chains.txt
	python3 scripts/check_utilization.py $(R)/1_floorplan.def
	python3 scripts/check_sites.py $(R)/3_place.def $(P)/register_sites.csv
	python3 scripts/check_slack.py $(P) signoff/pending

clean-flow:
	rm -rf $(B)

# KIT SRAM MODELS
# Every run of the top bench in design.json, with the kit's behavioural model of fakeram_256x64
# in place of the project's. The kit's fakeram7_128x64 is an empty black box, so the project's
# model stays in for that macro. A run passes on exit 0 with BENCH PASS as its last line.
# The kit's model ORs each write into the stored word, so every run fails with it (see the
# design review's SRAM clock gate review, G2).
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog
KIT_BENCH_DIR ?= build/kit_models

bench-kit-models:
	rm -rf $(KIT_BENCH_DIR) && mkdir -p $(KIT_BENCH_DIR)
	sed 's|^-y sim$$|$(KIT_MODELS)/fakeram_256x64.v\nsim/fakeram7_128x64.sv\nsim/ICGx1_ASAP7_75t_R.sv|' tb/eridanus_tb.f > $(KIT_BENCH_DIR)/files.f
	python3 -c 'import json; d = json.load(open("design.json")); [print(p, "+period_ns=%s" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' > $(KIT_BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g; s/=/_/g'); \
	  log=$(KIT_BENCH_DIR)/$$name.log; \
	  $(SIMULATE) -f $(KIT_BENCH_DIR)/files.f --top eridanus_tb --seed 1 $$args < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$name: exit $$status, $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	done < $(KIT_BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# REFERENCE MODEL CASES
cases:
	python3 model/make_cases.py --jobs 4

# UNIT TESTS
# The tests run two at a time; the detector and identity benches take most of the time.
unit:
	$(MAKE) -j 2 -O unit-listed-misses unit-tables unit-polar unit-detector unit-re-path unit-report-count unit-polar-rtl \
	  unit-sram-gate unit-ring unit-rm-decoder unit-soft-mrc unit-identity

unit-tables:
	python3 tests/unit/tables/test_tables.py

unit-polar:
	python3 tests/unit/polar/test_polar_model.py

unit-detector:
	python3 tests/unit/detector/run.py

unit-re-path:
	python3 tests/unit/re_path/run.py

unit-report-count:
	python3 tests/unit/report_count/run.py

unit-polar-rtl:
	sh tests/unit/polar/run.sh

unit-sram-gate:
	python3 tests/unit/sram_gate/run.py

unit-rm-decoder:
	python3 tests/unit/rm_decoder/run.py

unit-soft-mrc:
	python3 tests/unit/soft_mrc/run.py

unit-identity:
	python3 tests/unit/identity/run.py

# Cases that the model is known to get wrong. The target fails once one of them gives exactly
# the users sent, or when its case in tests/cases does not state the miss. A case that states a
# miss in tests/cases but has left LISTED_MISSES is no longer judged by the test, so the two
# lists are compared first.
unit-listed-misses:
	@stated="$$(grep -l '^listed miss' tests/cases/*/users.txt | cut -d/ -f3 | LC_ALL=C sort | xargs)"; \
	listed="$$(cd model && python3 -c 'import make_cases; print(*sorted(make_cases.LISTED_MISSES))')"; \
	test "$$stated" = "$$listed" || { echo "misses stated in tests/cases: $$stated, LISTED_MISSES: $$listed"; \
	  echo "LISTED MISSES UNIT FAIL"; false; }
	python3 tests/unit/listed_misses/run.py

# The ring bench reports its verdict in the log and ends with $$finish either way.
unit-ring:
	mkdir -p build/unit_ring
	$(SIMULATE) -f tests/unit/ring/ring_tb.f --top ring_tb --seed 1 > build/unit_ring/run.log 2>&1 || (tail -20 build/unit_ring/run.log; false)
	tail -3 build/unit_ring/run.log
	grep -q '^BENCH PASS' build/unit_ring/run.log

# CONTINUOUS INTEGRATION
# The unit tests, then side by side the function checks of the sign-off command (4 jobs) and the
# flow at full size through detailed routing and its ECO (FLOW_THREADS) with its own checks, the
# early sign-off and the equivalence proofs of the routed netlist. The third job lets the early
# sign-off of the placed design run beside the clock tree, routing and ECO. Only an answer of
# "equivalent" from all three proofs passes.
.PHONY: ci-functions ci-layout
ci:
	$(MAKE) unit
	$(MAKE) -j 3 -Oline ci-functions ci-layout
ci-functions:
	signoff run signoff/eridanus.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(R)/6_eco.v

# SIGN-OFF
# Everything from synthesis to GDS, the hand-off views, the sign-off command and the project's
# own checks: scan shift through every chain, the four-state reset check, the flow's checks and
# the equivalence proof.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
signoff: all views
	signoff run signoff/eridanus.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) scan-shift
	$(MAKE) four-state
	$(MAKE) four-state FOUR_STATE_NETLIST=$(R)/6_final.v CHECKS_DIR=$(B)/checks_final
	$(MAKE) equiv
