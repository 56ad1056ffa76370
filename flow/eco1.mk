# First ECO on release 1.0: chip identifier in the event header

ECO_NAME := $(DESIGN)_eco1
ECO_SRC := $(BUILD)/eco1
ECO_RESULTS := $(BUILD)/$(ECO_NAME)
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) design.json $(wildcard tb/* model/*.py tests/cases/* tests/coverage/*)

.PHONY: eco-source eco-synth eco-cases-check

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_RESULTS)/1_synth.v

# Copy the sources, apply the patches, then point the copy's own paths at the copy, since the
# benches and design.json name their files from the project's root
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED) flow/eco1.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/coverage $(ECO_SRC)/tests/
	cp design.json $(ECO_SRC)/design.json.base
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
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
eco-cases-check: $(ECO_SRC)/design.json
	rm -rf $(ECO_SRC)/cases_check
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/cases_check
	cd $(ECO_SRC)/cases_check && ls *.hex > ../cases_check.list
	cd $(ECO_SRC)/tests/cases && ls *_stimulus.hex *_control.hex *_events.hex | diff - ../../cases_check.list
	for file in $$(cat $(ECO_SRC)/cases_check.list); do \
		cmp $(ECO_SRC)/tests/cases/$$file $(ECO_SRC)/cases_check/$$file || exit 1; \
	done

# Both synthesized netlists in Yosys's JSON, for the patch
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_RESULTS)/base_synth.json: $(RESULTS)/1_synth.v
	mkdir -p $(ECO_RESULTS)
	yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $<; write_json $@"

$(ECO_RESULTS)/patched_synth.json: $(ECO_RESULTS)/1_synth.v
	yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $<; write_json $@"

.PHONY: eco1 eco1-patch eco1-finish

eco1-patch: $(ECO_RESULTS)/6_5_eco1_patch.odb
eco1: $(ECO_RESULTS)/6_5_eco1.odb
eco1-finish: $(ECO_RESULTS)/6_final.gds

# Patch netlist on a copy of the routed base: the changed cones copied in, placed in free sites and
# joined to the base's nets, the new registers stitched into their clocks' chains
$(ECO_RESULTS)/6_5_eco1_patch.odb: $(RESULTS)/6_final.odb $(ECO_RESULTS)/base_synth.json \
		$(ECO_RESULTS)/patched_synth.json $(REPORTS)/scan_chains.rpt flow/eco1/patch_netlist.py
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	openroad -python -no_init -exit flow/eco1/patch_netlist.py --base-db $(RESULTS)/6_final.odb \
		--base-synth $(ECO_RESULTS)/base_synth.json --patched-synth $(ECO_RESULTS)/patched_synth.json \
		--scan-report $(REPORTS)/scan_chains.rpt --output-db $@ --output-scan-report $(ECO_REPORTS)/scan_chains.rpt \
		--summary $(ECO_REPORTS)/6_5_eco1_patch.json --prefix eco1 2>&1 | tee $(ECO_LOGS)/6_5_eco1_patch.log

# Repair in shift (the scan links' hold), then in func with legalization and routing of the changed nets
ECO_ENV = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_BASE=$(RESULTS)/6_final ECO_PREFIX=eco1

$(ECO_RESULTS)/6_5_eco1_shift.odb: $(ECO_RESULTS)/6_5_eco1_patch.odb flow/eco1/eco1_route.tcl $(BLOCK_SETUP)
	export $(ECO_ENV) ECO_INPUT=6_5_eco1_patch ECO_OUTPUT=6_5_eco1_shift ECO_MODE=shift; \
		$(OPENROAD) flow/eco1/eco1_route.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1_shift.log

$(ECO_RESULTS)/6_5_eco1.odb: $(ECO_RESULTS)/6_5_eco1_shift.odb flow/eco1/eco1_route.tcl flow/lib/antenna_repair.tcl
	export $(ECO_ENV) ECO_INPUT=6_5_eco1_shift ECO_OUTPUT=6_5_eco1 ECO_MODE=func; \
		$(OPENROAD) flow/eco1/eco1_route.tcl 2>&1 | tee $(ECO_LOGS)/6_5_eco1.log

# Final views of the ECO block, as the base writes its own
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_5_eco1.odb flow/lib/final.tcl
	export RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) FINAL_INPUT=6_5_eco1; \
		$(OPENROAD) flow/lib/final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(RESULTS)/klayout.lyt
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map= \
		-rd in_def=$(ECO_RESULTS)/6_final.def -rd design_name=$(DESIGN) -rd "in_files=$(GDS)" \
		-rd seal_file= -rd out_file=$@ 2>&1 | tee $(ECO_LOGS)/6_gds.log
