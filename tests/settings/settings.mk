# Settings exchange races on the whole block (tests/settings/settings_race_tb.sv)
SETTINGS_BUILD := $(BUILD)/settings_race
SETTINGS_RTL ?= $(ECO_SRC)/rtl
SETTINGS_RACE_ARGS ?=

.PHONY: settings-race settings-race-fault settings-race-gate-fault

settings-race: $(ECO_SRC)/design.json
	$(PYTHON) tests/settings/run_settings_race.py --build $(SETTINGS_BUILD)/eco1 --design-json $(ECO_SRC)/design.json \
	  --rtl $(SETTINGS_RTL) $(SETTINGS_RACE_ARGS)

# Release 1.0's RTL, whose hresetn reloads the transfer words while the fast domains take them, which the bench
# must reject
settings-race-fault:
	$(PYTHON) tests/settings/run_settings_race.py --build $(SETTINGS_BUILD)/release --design-json design.json \
	  --expect-race $(SETTINGS_RACE_ARGS)

# The ECO's RTL before the mend, whose transfer register load is gated by hresetn itself: made from the mended RTL
# by reverting the mend, and rejected by the run that delays hresetn at that load. The patch must apply exactly, so
# the target fails on RTL that does not hold the mend.
SETTINGS_MENDED_RTL ?= $(ECO_SRC)/rtl
SETTINGS_GATE_FAULT := $(SETTINGS_BUILD)/gate_fault

settings-race-gate-fault: $(ECO_SRC)/design.json tests/settings/gate_fault.patch
	rm -rf $(SETTINGS_GATE_FAULT)
	mkdir -p $(SETTINGS_GATE_FAULT)/rtl
	cp $(SETTINGS_MENDED_RTL)/*.sv $(SETTINGS_GATE_FAULT)/rtl/
	patch -d $(SETTINGS_GATE_FAULT) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < tests/settings/gate_fault.patch
	$(PYTHON) tests/settings/run_settings_race.py --build $(SETTINGS_GATE_FAULT)/run --design-json $(ECO_SRC)/design.json \
	  --rtl $(SETTINGS_GATE_FAULT)/rtl --expect-gate-race $(SETTINGS_RACE_ARGS)

# The same bench on a gate-level netlist, the ECO block's final one unless NETLIST is given to make: a zero-delay
# run and a run with skewed hresetn loads and settings bits, each on its own copy in the build folder
SETTINGS_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO_RESULTS)/6_final.v)
SETTINGS_RELEASE_NETLIST ?= $(RESULTS)/6_final.v
SETTINGS_PREMEND := $(SETTINGS_BUILD)/premend

.PHONY: settings-race-netlist settings-race-netlist-fault settings-race-netlist-gate-fault

settings-race-netlist:
	$(PYTHON) tests/settings/run_settings_race.py --build $(SETTINGS_BUILD)/netlist --netlist $(SETTINGS_NETLIST) \
	  $(SETTINGS_RACE_ARGS)

# Release 1.0's netlist, whose skewed run must show mixed settings
settings-race-netlist-fault:
	$(PYTHON) tests/settings/run_settings_race.py --build $(SETTINGS_BUILD)/netlist_release \
	  --netlist $(SETTINGS_RELEASE_NETLIST) --expect-mixed $(SETTINGS_RACE_ARGS)

# Synthesis of the ECO's RTL before the mend, made as eco-synth makes the ECO's, whose skewed run must show
# mixed settings
$(SETTINGS_PREMEND)/synth/1_synth.v: eco/rtl.patch $(RTL) tests/settings/gate_fault.patch flow/lib/synth.tcl \
		flow/$(DESIGN)/setup.tcl | $(ECO_SRC)/design.json
	rm -rf $(SETTINGS_PREMEND)
	mkdir -p $(SETTINGS_PREMEND)/rtl $(SETTINGS_PREMEND)/synth/logs
	cp $(SETTINGS_MENDED_RTL)/*.sv $(SETTINGS_PREMEND)/rtl/
	patch -d $(SETTINGS_PREMEND) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < tests/settings/gate_fault.patch
	sed 's|"$(ECO_SRC)/rtl/|"$(SETTINGS_PREMEND)/rtl/|' $(ECO_SRC)/design.json > $(SETTINGS_PREMEND)/design.json
	grep -q '"$(SETTINGS_PREMEND)/rtl/ahb_regs.sv"' $(SETTINGS_PREMEND)/design.json
	DESIGN_JSON=$(SETTINGS_PREMEND)/design.json RESULTS=$(SETTINGS_PREMEND)/synth \
		REPORTS=$(SETTINGS_PREMEND)/synth/reports yosys -c flow/lib/synth.tcl 2>&1 | tee $(SETTINGS_PREMEND)/synth/logs/1_synth.log

settings-race-netlist-gate-fault: $(SETTINGS_PREMEND)/synth/1_synth.v
	$(PYTHON) tests/settings/run_settings_race.py --build $(SETTINGS_BUILD)/netlist_premend --netlist $< \
	  --expect-mixed $(SETTINGS_RACE_ARGS)
