# Physical design flow

DESIGN ?= fretsaw_trm
BUILD ?= build
THREADS ?= 4
STAGING_DEPTH ?= 4
DESIGN_JSON ?= design.json
PYTHON ?= python3

RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BLOCK_SETUP := flow/$(DESIGN)/setup.tcl flow/lib/common.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

SHELL := bash
.SHELLFLAGS := -o pipefail -c
export BLOCK_DIR := flow/$(DESIGN)
export RESULTS REPORTS STAGING_DEPTH DESIGN_JSON
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit -threads $(THREADS)
run_openroad = mkdir -p $(LOGS) && $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: synth floorplan global_place place cts grt route fill finish eco routed-eco ci-flow ci-constraints \
	check-floorplan test-check-floorplan test-ci-checks early clock-check clock-check-fault

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_1_global_place.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
fill: $(RESULTS)/6_1_fill.odb
finish: $(RESULTS)/6_final.gds
eco: $(RESULTS)/6_3_eco.odb
routed-eco: $(RESULTS)/6_4_routed_eco.odb

# Stages
$(RESULTS)/1_synth.v: $(RTL) $(DESIGN_JSON) flow/lib/synth.tcl flow/$(DESIGN)/setup.tcl
	mkdir -p $(LOGS)
	yosys -c flow/lib/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v flow/lib/floorplan.tcl flow/lib/checks.tcl \
		flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(BLOCK_SETUP) $(CONSTRAINTS)
	$(call run_openroad,flow/lib/floorplan.tcl,2_floorplan)

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_floorplan.odb flow/lib/global_place.tcl flow/$(DESIGN)/banks.tcl
	$(call run_openroad,flow/lib/global_place.tcl,3_1_global_place)

$(RESULTS)/3_place.odb: $(RESULTS)/3_1_global_place.odb flow/lib/place.tcl flow/lib/report.tcl
	$(call run_openroad,flow/lib/place.tcl,3_place)

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl
	$(call run_openroad,flow/lib/cts.tcl,4_1_cts)

$(RESULTS)/4_2_cts_shift.odb: $(RESULTS)/4_1_cts.odb flow/lib/cts_shift.tcl
	$(call run_openroad,flow/lib/cts_shift.tcl,4_2_cts_shift)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_2_cts_shift.odb flow/lib/cts_repair.tcl
	$(call run_openroad,flow/lib/cts_repair.tcl,4_cts)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/lib/global_route.tcl
	$(call run_openroad,flow/lib/global_route.tcl,5_1_grt)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb flow/lib/detail_route.tcl flow/lib/antenna_repair.tcl
	$(call run_openroad,flow/lib/detail_route.tcl,5_2_route)

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_2_route.odb flow/lib/fill.tcl
	$(call run_openroad,flow/lib/fill.tcl,6_1_fill)

# Two ECO rounds, each a shift-mode repair and then a functional one that routes the block again.
# ECO_ROUNDS=1 finishes from the first round, whose database is complete and checked like the second's.
ECO_ROUNDS ?= 2
LAST_ECO := $(if $(filter 1,$(ECO_ROUNDS)),6_2_eco,6_3_eco)
$(RESULTS)/6_2_eco_shift.odb: $(RESULTS)/6_1_fill.odb flow/$(DESIGN)/eco_shift.tcl flow/lib/eco_nets.tcl
	export ECO_INPUT=6_1_fill ECO_OUTPUT=6_2_eco_shift; $(call run_openroad,flow/$(DESIGN)/eco_shift.tcl,6_2_eco_shift)

$(RESULTS)/6_2_eco.odb: $(RESULTS)/6_2_eco_shift.odb flow/$(DESIGN)/eco.tcl flow/lib/eco_nets.tcl flow/lib/antenna_repair.tcl
	export ECO_INPUT=6_2_eco_shift ECO_OUTPUT=6_2_eco; $(call run_openroad,flow/$(DESIGN)/eco.tcl,6_2_eco)

$(RESULTS)/6_3_eco_shift.odb: $(RESULTS)/6_2_eco.odb flow/$(DESIGN)/eco_shift.tcl flow/lib/eco_nets.tcl
	export ECO_INPUT=6_2_eco ECO_OUTPUT=6_3_eco_shift; $(call run_openroad,flow/$(DESIGN)/eco_shift.tcl,6_3_eco_shift)

$(RESULTS)/6_3_eco.odb: $(RESULTS)/6_3_eco_shift.odb flow/$(DESIGN)/eco.tcl flow/lib/eco_nets.tcl flow/lib/antenna_repair.tcl
	export ECO_INPUT=6_3_eco_shift ECO_OUTPUT=6_3_eco; $(call run_openroad,flow/$(DESIGN)/eco.tcl,6_3_eco)

# ECO on the last round's routed block for the endpoints that still miss setup: sizing on the
# extracted wires, then useful skew, with only the changed nets routed again. Shift and capture time
# each register first, since the stage times func alone, and again on its result for the record.
$(REPORTS)/6_4_routed_eco_probe_%.txt: $(RESULTS)/$(LAST_ECO).odb flow/lib/mode_probe.tcl
	export PROBE_INPUT=$(LAST_ECO) PROBE_OUTPUT=6_4_routed_eco_probe MODE=$*; \
		$(call run_openroad,flow/lib/mode_probe.tcl,6_4_routed_eco_probe_$*)

$(RESULTS)/6_4_routed_eco.odb: $(RESULTS)/$(LAST_ECO).odb $(REPORTS)/6_4_routed_eco_probe_shift.txt \
		$(REPORTS)/6_4_routed_eco_probe_capture.txt flow/lib/routed_eco.tcl flow/lib/eco_nets.tcl \
		flow/lib/eco_guides.tcl flow/lib/antenna_repair.tcl
	export ECO_INPUT=$(LAST_ECO) ECO_OUTPUT=6_4_routed_eco; $(call run_openroad,flow/lib/routed_eco.tcl,6_4_routed_eco)

$(REPORTS)/6_4_routed_eco_after_%.txt: $(RESULTS)/6_4_routed_eco.odb flow/lib/mode_probe.tcl
	export PROBE_INPUT=6_4_routed_eco PROBE_OUTPUT=6_4_routed_eco_after MODE=$*; \
		$(call run_openroad,flow/lib/mode_probe.tcl,6_4_routed_eco_after_$*)

$(RESULTS)/6_final.odb: $(RESULTS)/6_4_routed_eco.odb $(REPORTS)/6_4_routed_eco_after_shift.txt \
		$(REPORTS)/6_4_routed_eco_after_capture.txt flow/lib/final.tcl
	export FINAL_INPUT=6_4_routed_eco; $(call run_openroad,flow/lib/final.tcl,6_final)

# Stream out with a run-time copy of the platform's layer technology that names the LEFs and the layer map
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(RESULTS)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
		-e 's|<map-file>sg13g2.map</map-file>|<map-file>$(abspath $(PLATFORM_DIR))/sg13g2.map</map-file>|' $< > $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(RESULTS)/klayout.lyt
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map= \
		-rd in_def=$(RESULTS)/6_final.def -rd design_name=$(DESIGN) -rd "in_files=$(GDS)" \
		-rd seal_file= -rd out_file=$@ 2>&1 | tee $(LOGS)/6_gds.log

# Checks
ci-constraints: $(RESULTS)/3_1_global_place.odb
	for mode in func shift capture; do \
		export MODE=$$mode; $(call run_openroad,flow/lib/ci_constraints.tcl,ci_constraints_$$mode) || exit 1; \
	done

check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/3_place.odb \
		flow/$(DESIGN)/setup.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

test-check-floorplan:
	$(PYTHON) tests/floorplan/check_wrong_floorplan.py

test-ci-checks: $(RESULTS)/3_1_global_place.odb
	for mode in func shift capture; do \
		export MODE=$$mode; $(call run_openroad,tests/floorplan/ci_faults.tcl,ci_faults_$$mode) || exit 1; \
	done

ci-flow: $(RESULTS)/3_place.odb ci-constraints

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb --out $(BUILD)/ci/early -j $(THREADS)

# Clock insertion, skew and utilization of the routed block, and the same check failing on a layout without trees
clock-check: $(RESULTS)/6_final.odb
	mkdir -p $(REPORTS)
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final_slow.spef $(OPENROAD) scripts/clock_report.tcl \
		2>&1 | tee $(REPORTS)/clock_check.txt

clock-check-fault: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	! CLOCK_DB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_check_fault.txt
	grep -q '^FAIL .* insertion' $(REPORTS)/clock_check_fault.txt
