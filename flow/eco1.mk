# First ECO on release 1.0: chip identifier in the event header

ECO_NAME := $(DESIGN)_eco1
ECO_SRC := $(BUILD)/eco1
ECO_RESULTS := $(BUILD)/$(ECO_NAME)
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) design.json $(wildcard tb/* model/*.py tests/cases/* tests/coverage/*)

.PHONY: eco-source eco-synth eco-cases-check eco-cases-check-fault

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_RESULTS)/1_synth.v

# Copy the sources, apply the patches, then point the copy's own paths at the copy, since the
# benches and design.json name their files from the project's root
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED) flow/eco1.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/coverage $(ECO_SRC)/tests/
	cp design.json $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || { rm -f $@; exit 1; }; \
	done
	mv $(ECO_SRC)/design.json $(ECO_SRC)/design.json.base
	sed -i -e 's|`include "tb/|`include "$(ECO_SRC)/tb/|' -e 's|"tests/cases/|"$(ECO_SRC)/tests/cases/|' \
		$(ECO_SRC)/tb/* $(ECO_SRC)/tests/coverage/*.sv
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' -e 's|"tests/cases"|"$(ECO_SRC)/tests/cases"|' \
		-e 's|"model/|"$(ECO_SRC)/model/|' $(ECO_SRC)/design.json.base > $@
	rm $(ECO_SRC)/design.json.base

# Synthesis of the patched RTL with the block's own settings: the patch netlist's source, and the
# netlist that equivalence holds the ECO block to. Only the RTL's patch and sources remake it.
$(ECO_RESULTS)/1_synth.v: eco/rtl.patch $(RTL) flow/lib/synth.tcl flow/$(DESIGN)/setup.tcl | $(ECO_SRC)/design.json
	mkdir -p $(ECO_LOGS)
	DESIGN_JSON=$(ECO_SRC)/design.json RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
		yosys -c flow/lib/synth.tcl 2>&1 | tee $(ECO_LOGS)/1_synth.log

# Regenerates the patched cases with the patched model and fails on any difference
ECO_CASES ?= $(ECO_SRC)/tests/cases

eco-cases-check: $(ECO_SRC)/design.json
	rm -rf $(ECO_SRC)/cases_check
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/cases_check
	cd $(ECO_SRC)/cases_check && ls *.hex > ../cases_check.list
	cd $(ECO_CASES) && ls *_stimulus.hex *_control.hex *_events.hex | diff - $(abspath $(ECO_SRC))/cases_check.list
	for file in $$(cat $(ECO_SRC)/cases_check.list); do \
		cmp $(ECO_CASES)/$$file $(ECO_SRC)/cases_check/$$file || exit 1; \
	done

# The same check on a copy of the patched cases whose workload header lost its chip identifier,
# which it must reject
eco-cases-check-fault: $(ECO_SRC)/design.json
	rm -rf $(ECO_SRC)/cases_fault
	cp -r $(ECO_SRC)/tests/cases $(ECO_SRC)/cases_fault
	sed -i '0,/^b5/s/^b5/80/' $(ECO_SRC)/cases_fault/workload_events.hex
	! cmp -s $(ECO_SRC)/tests/cases/workload_events.hex $(ECO_SRC)/cases_fault/workload_events.hex
	! $(MAKE) --no-print-directory eco-cases-check ECO_CASES=$(ECO_SRC)/cases_fault
	@echo "eco-cases-check-fault: the changed header was caught"

# Both synthesized netlists in Yosys's JSON, for the patch
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_RESULTS)/base_synth.json: $(RESULTS)/1_synth.v
	mkdir -p $(ECO_RESULTS)
	yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $<; write_json $@"

$(ECO_RESULTS)/patched_synth.json: $(ECO_RESULTS)/1_synth.v
	yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $<; write_json $@"

.PHONY: eco1 eco1-patch eco1-finish eco1-report

eco1-patch: $(ECO_RESULTS)/6_5_eco1_patch.odb
eco1: $(ECO_RESULTS)/6_5_eco1.odb
eco1-finish: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/eco1_changes.txt $(ECO_REPORTS)/eco1_cells.png
eco1-report: $(ECO_REPORTS)/eco1_changes.txt $(ECO_REPORTS)/eco1_cells.png

# Patch netlist on a copy of the routed base: the changed cones copied in, placed in free sites and
# joined to the base's nets, the new registers stitched into their clocks' chains
$(ECO_RESULTS)/6_5_eco1_patch.odb: $(RESULTS)/6_final.odb $(ECO_RESULTS)/base_synth.json \
		$(ECO_RESULTS)/patched_synth.json $(REPORTS)/scan_chains.rpt flow/eco1/patch_netlist.py
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	openroad -python -no_init -exit flow/eco1/patch_netlist.py --base-db $(RESULTS)/6_final.odb \
		--base-synth $(ECO_RESULTS)/base_synth.json --patched-synth $(ECO_RESULTS)/patched_synth.json \
		--scan-report $(REPORTS)/scan_chains.rpt --output-db $@ --output-scan-report $(ECO_REPORTS)/scan_chains.rpt \
		--summary $(ECO_REPORTS)/6_5_eco1_patch.json --prefix eco1 --liberty $(ECO_LIBS) 2>&1 | tee $(ECO_LOGS)/6_5_eco1_patch.log

# Repair in shift (the scan links' hold), then in func with legalization and routing of the changed nets.
# The routers' results follow the thread count, so the ECO's stages run on a fixed 4 (run E4).
ECO_THREADS := 4
ECO_OPENROAD := openroad -no_init -exit -threads $(ECO_THREADS)
ECO_ENV = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_BASE=$(RESULTS)/6_final ECO_PREFIX=eco1

$(ECO_RESULTS)/6_5_eco1_shift.odb: $(ECO_RESULTS)/6_5_eco1_patch.odb flow/eco1/eco1_route.tcl flow/eco1/eco1_names.tcl \
		$(BLOCK_SETUP)
	export $(ECO_ENV) ECO_INPUT=6_5_eco1_patch ECO_OUTPUT=6_5_eco1_shift ECO_MODE=shift; \
		$(ECO_OPENROAD) flow/eco1/eco1_route.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1_shift.log

$(ECO_RESULTS)/6_5_eco1_groute.odb: $(ECO_RESULTS)/6_5_eco1_shift.odb flow/eco1/eco1_route.tcl flow/eco1/eco1_guides.tcl
	export $(ECO_ENV) ECO_INPUT=6_5_eco1_shift ECO_OUTPUT=6_5_eco1_groute ECO_MODE=func; \
		$(ECO_OPENROAD) flow/eco1/eco1_route.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1_groute.log

# Every routed net held as a special net for the detailed route, which then moves only the nets that it
# releases (run E6)
$(ECO_RESULTS)/6_5_eco1_held.odb: $(ECO_RESULTS)/6_5_eco1_groute.odb flow/eco1/eco1_hold.py
	openroad -python -no_init -exit flow/eco1/eco1_hold.py --input-db $< --output-db $@ \
		--held $(ECO_RESULTS)/6_5_eco1_held_held.txt \
		--wires $(ECO_RESULTS)/6_5_eco1_held_wires.txt 2>&1 | tee $(ECO_LOGS)/6_5_eco1_held.log

# The detailed route in rounds of a session each, six at most, until a round leaves no violation or
# releases no held net; the last session routes what is left with no net held
ECO_DETAIL_ROUNDS := 1 2 3 4 5 6

$(ECO_RESULTS)/6_5_eco1.odb: $(ECO_RESULTS)/6_5_eco1_held.odb flow/eco1/eco1_detail.tcl flow/eco1/eco1_names.tcl \
		flow/eco1/eco1_guides.tcl flow/lib/antenna_repair.tcl
	export $(ECO_ENV) ECO_NAMES=6_5_eco1_groute ECO_WIRES=6_5_eco1_held_wires; input=6_5_eco1_held; \
	for round in $(ECO_DETAIL_ROUNDS); do \
		ECO_INPUT=$$input ECO_OUTPUT=6_5_eco1_round$$round ECO_ROUND=$$round \
			$(ECO_OPENROAD) flow/eco1/eco1_detail.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1_round$$round.log || exit 1; \
		input=6_5_eco1_round$$round; \
		read count freed < $(ECO_RESULTS)/$${input}_status.txt || exit 1; \
		test $$count -eq 0 -o $$freed -eq 0 && break; \
	done; \
	ECO_INPUT=$$input ECO_OUTPUT=6_5_eco1 ECO_ROUND=final $(ECO_OPENROAD) flow/eco1/eco1_detail.tcl 2>&1 \
		| tee $(ECO_LOGS)/6_5_eco1.log

# Diodes on the nets that routing left over the antenna ratio, base nets among them
$(ECO_RESULTS)/6_5_eco1_antenna.odb: $(ECO_RESULTS)/6_5_eco1.odb flow/eco1/eco1_antenna.tcl flow/eco1/eco1_names.tcl \
		flow/lib/antenna_repair.tcl
	export $(ECO_ENV) ECO_INPUT=6_5_eco1 ECO_OUTPUT=6_5_eco1_antenna; \
		$(ECO_OPENROAD) flow/eco1/eco1_antenna.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1_antenna.log

# Buffer trees for the outputs of the ECO's cells over the fanout limit, which repair_design left
$(ECO_RESULTS)/6_5_eco1_fanout.odb: $(ECO_RESULTS)/6_5_eco1_antenna.odb flow/eco1/eco1_fanout.tcl flow/eco1/eco1_names.tcl \
		flow/lib/antenna_repair.tcl
	export $(ECO_ENV) ECO_INPUT=6_5_eco1_antenna ECO_OUTPUT=6_5_eco1_fanout; \
		$(ECO_OPENROAD) flow/eco1/eco1_fanout.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1_fanout.log

# Final views of the ECO block, as the base writes its own. The hand-off views and own checks of an earlier
# block are removed first, since their rules hold the final database as old and would keep them.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_5_eco1_fanout.odb flow/lib/final.tcl
	rm -rf $(ECO_RESULTS)/views $(BUILD)/eco1_checks
	export RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) FINAL_INPUT=6_5_eco1_fanout; \
		$(ECO_OPENROAD) flow/lib/final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(RESULTS)/klayout.lyt
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map= \
		-rd in_def=$(ECO_RESULTS)/6_final.def -rd design_name=$(DESIGN) -rd "in_files=$(GDS)" \
		-rd seal_file= -rd out_file=$@ 2>&1 | tee $(ECO_LOGS)/6_gds.log

# What the ECO added, by cell type and routing layer, and a picture of its cells
$(ECO_REPORTS)/eco1_changes.txt: $(ECO_RESULTS)/6_final.odb flow/eco1/eco_report.py
	openroad -python -no_init -exit flow/eco1/eco_report.py --base-db $(RESULTS)/6_final.odb \
		--eco-db $(ECO_RESULTS)/6_final.odb --report $@ 2>&1 | tee $(ECO_LOGS)/eco1_report.log

$(ECO_REPORTS)/eco1_cells.png: $(ECO_RESULTS)/6_final.odb flow/eco1/eco1_picture.tcl
	export RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_PREFIX=eco1; \
		openroad -gui -no_init flow/eco1/eco1_picture.tcl 2>&1 | tee $(ECO_LOGS)/eco1_picture.log
	test -s $@

# Own checks and hand-off views of the ECO block
ECO_CHECKS := $(BUILD)/eco1_checks
ECO_VIEWS := $(ECO_RESULTS)/views
ECO_FINAL := $(foreach suffix,.odb .v .def .spef _slow.spef _fast.spef .gds,$(ECO_RESULTS)/6_final$(suffix))
ECO_PIN_TABLE := $(ECO_CHECKS)/pin_table/pins.rst
ECO_BLOCK_CHECKS := clock-check scan-sim scan-sim-fault occ-sim-sdf occ-sim-sdf-fault crossings-table \
	crossings-table-fault latency-netlist
ECO_SOURCE_CHECKS := xprop xprop-fault latency
ECO_CHECK_ORDER := clock-check clock-check-fault scan-sim scan-sim-fault occ-sim-sdf occ-sim-sdf-fault \
	crossings-table crossings-table-fault xprop xprop-fault latency latency-netlist settings-race \
	settings-race-fault settings-race-gate-fault settings-race-netlist settings-race-netlist-fault \
	settings-race-netlist-gate-fault

# The base rules run on the ECO block in a make of their own, with their build folders under
# $(ECO_CHECKS). Each ECO stage file that a base rule names is marked old, since the base rules
# would otherwise start the base flow in the ECO folder.
ECO_OLD := $(foreach file,1_synth.v 6_final.odb 6_final.gds,-o $(ECO_RESULTS)/$(file))
ECO_MAKE_FLAGS = --no-print-directory $(ECO_OLD) BUILD=$(ECO_CHECKS) RESULTS=$(ECO_RESULTS) \
	REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) DESIGN_JSON=$(ECO_SRC)/design.json \
	NETLIST=$(ECO_RESULTS)/6_final.v SCAN_REPORT=$(ECO_REPORTS)/scan_chains.rpt

.PHONY: eco1-final eco1-checks eco1-views eco1-pin-table eco1-pin-table-fault eco1-clock-check-fault \
	$(addprefix eco1-,$(ECO_BLOCK_CHECKS) $(ECO_SOURCE_CHECKS)) eco1-settings-race eco1-settings-race-fault \
	eco1-settings-race-gate-fault eco1-settings-race-netlist eco1-settings-race-netlist-fault \
	eco1-settings-race-netlist-gate-fault

# The settings exchange bench runs on the patched sources and on the ECO block's final netlist, and its fault
# checks on release 1.0's sources and netlist and on the patched sources and their synthesis without the
# synchronized clear of the exchange
eco1-settings-race: settings-race
eco1-settings-race-fault: settings-race-fault
eco1-settings-race-gate-fault: settings-race-gate-fault
eco1-settings-race-netlist: settings-race-netlist
eco1-settings-race-netlist-fault: settings-race-netlist-fault
eco1-settings-race-netlist-gate-fault: settings-race-netlist-gate-fault

# The finished ECO block is read where it is and never built from here
eco1-final:
	for file in $(ECO_FINAL); do \
		test -f $$file || { echo "FAIL no $$file: the ECO block is not finished (make eco1-finish)"; exit 1; }; \
	done
	@echo "eco1-final: ECO block found in $(ECO_RESULTS)"

$(addprefix eco1-,$(ECO_BLOCK_CHECKS)): eco1-%: $(ECO_SRC)/design.json eco1-final
	$(MAKE) $(ECO_MAKE_FLAGS) $*

$(addprefix eco1-,$(ECO_SOURCE_CHECKS)): eco1-%: $(ECO_SRC)/design.json
	$(MAKE) $(ECO_MAKE_FLAGS) $*

# The layout without trees is the base's placed database, as in the base check
eco1-clock-check-fault: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -o $(RESULTS)/3_place.odb BUILD=$(ECO_CHECKS) RESULTS=$(RESULTS) \
		REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) DESIGN_JSON=$(ECO_SRC)/design.json clock-check-fault

eco1-checks:
	failed=0; \
	for check in $(ECO_CHECK_ORDER); do \
		$(MAKE) --no-print-directory eco1-$$check || { echo "own check $$check failed on the ECO block"; failed=$$((failed + 1)); }; \
	done; \
	echo "eco1-checks: $$failed of $(words $(ECO_CHECK_ORDER)) checks failed"; \
	test $$failed -eq 0

# Pin table of the ECO abstract in a scratch file. The ECO changes no pin, so the table must be the
# committed one; only the generating command in its header names other files, and diff skips that line.
eco1-pin-table: eco1-final
	mkdir -p $(dir $(ECO_PIN_TABLE))
	$(PYTHON) scripts/pin_table.py $(ECO_VIEWS)/$(DESIGN).lef $(ECO_PIN_TABLE)
	diff -I '^   python3 scripts/pin_table.py ' doc/pins.rst $(ECO_PIN_TABLE)
	@echo "eco1-pin-table: the ECO abstract gives doc/pins.rst"

# The same comparison against a pin table with one pin moved, which it must reject
eco1-pin-table-fault: eco1-pin-table
	sed 's/^\(``hclk`` .*\) 1339.380$$/\1 1300.000/' doc/pins.rst > $(dir $(ECO_PIN_TABLE))/pins_fault.rst
	! cmp -s doc/pins.rst $(dir $(ECO_PIN_TABLE))/pins_fault.rst
	! diff -q -I '^   python3 scripts/pin_table.py ' $(dir $(ECO_PIN_TABLE))/pins_fault.rst $(ECO_PIN_TABLE)
	@echo "eco1-pin-table-fault: the moved pin was caught"

eco1-views: $(ECO_SRC)/design.json eco1-final
	failed=0; \
	for view in views views-fault; do \
		$(MAKE) $(ECO_MAKE_FLAGS) $$view || { echo "own check $$view failed on the ECO block"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory eco1-pin-table-fault || { echo "own check pin-table failed on the ECO block"; failed=$$((failed + 1)); }; \
	$(MAKE) $(ECO_MAKE_FLAGS) pin-table-fault || { echo "own check pin-table-fault failed on the ECO block"; failed=$$((failed + 1)); }; \
	echo "eco1-views: $$failed of 4 checks failed"; \
	test $$failed -eq 0
