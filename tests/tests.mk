# Model, bench cases and hit-path latency

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LATENCY_BUILD := $(BUILD)/latency
LATENCY_NETLIST_BUILD := $(BUILD)/latency_netlist
NETLIST ?= $(RESULTS)/6_final.v
LATENCY_PLUSARGS ?=

.PHONY: cases cases-check model-test latency latency-netlist

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Regenerates the cases elsewhere and fails on any difference from the committed ones
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	cd $(BUILD)/cases && ls *.hex > ../cases.list
	cd tests/cases && ls *_stimulus.hex *_control.hex *_events.hex | diff - $(abspath $(BUILD))/cases.list
	for file in $$(cat $(BUILD)/cases.list); do cmp tests/cases/$$file $(BUILD)/cases/$$file || exit 1; done

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

latency: $(LATENCY_BUILD)/latency.vvp
	vvp -n $< | tee $(LATENCY_BUILD)/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_BUILD)/latency.log

$(LATENCY_BUILD)/latency.vvp: tests/latency/latency_tb.sv $(RTL)
	mkdir -p $(LATENCY_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s latency_tb -o $@ $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	  $(SRAM_MODELS) $(RTL) tests/latency/latency_tb.sv 2> $(LATENCY_BUILD)/build.log || (cat $(LATENCY_BUILD)/build.log; false)

# Runs the same bench on a copy of the netlist whose flops have a clock-to-output delay
latency-netlist:
	mkdir -p $(LATENCY_NETLIST_BUILD)
	$(PYTHON) tests/latency/delay_flops.py $(NETLIST) $(LATENCY_NETLIST_BUILD)/netlist.v
	iverilog -g2012 -DFUNCTIONAL -DNETLIST -s latency_tb -o $(LATENCY_NETLIST_BUILD)/latency.vvp \
	  $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v $(SRAM_MODELS) $(LATENCY_NETLIST_BUILD)/netlist.v \
	  tests/latency/latency_tb.sv 2> $(LATENCY_NETLIST_BUILD)/build.log || (cat $(LATENCY_NETLIST_BUILD)/build.log; false)
	vvp -n $(LATENCY_NETLIST_BUILD)/latency.vvp $(LATENCY_PLUSARGS) | tee $(LATENCY_NETLIST_BUILD)/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_NETLIST_BUILD)/latency.log

