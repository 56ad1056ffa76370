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
