# Hand-off views

VIEWS := $(RESULTS)/views
VIEW_FAULTS := $(RESULTS)/views_fault
VIEW_MODES := func shift capture
VIEW_CORNERS := slow fast
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))

.PHONY: views views-fault

views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
		$(VIEW_CONSTRAINTS) $(VIEW_LIBERTY)
	ls -l $^

# Layout, netlist and parasitics
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/$(DESIGN).spef: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.spef $@

# Parasitics of each corner, with the corner's capacitance scale
$(VIEWS)/$(DESIGN)_%.spef: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final_$*.spef $@

# Abstract
$(VIEWS)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/lib/views.tcl $(BLOCK_SETUP)
	(export VIEW=abstract; $(call run_openroad,flow/lib/views.tcl,views_abstract))

# Constraints of each mode
$(VIEWS)/$(DESIGN)_%.sdc: $(RESULTS)/6_final.odb flow/lib/views.tcl $(BLOCK_SETUP) $(CONSTRAINTS)
	(export VIEW=constraints MODE=$*; $(call run_openroad,flow/lib/views.tcl,views_$*))

# Timing model of each mode and corner, each in an openroad session of its own and checked once written.
# A model that fails its check is removed, so the next make writes it again.
define timing_view
$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS)/$(DESIGN)_$(1).sdc $(RESULTS)/6_final.odb flow/lib/views.tcl \
		$(BLOCK_SETUP) $(CONSTRAINTS)
	rm -f $$@
	(export VIEW=timing MODE=$(1) CORNER=$(2); $$(call run_openroad,flow/lib/views.tcl,views_$(1)_$(2))) \
		|| { rm -f $$@; exit 1; }
	(export VIEW=check LIBERTY=$$@ MODE_SDC=$$<; $$(call run_openroad,flow/lib/views.tcl,views_check_$(1)_$(2))) \
		|| { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Check one bad model against a mode's clocks, which must fail for the given reason
define view_fault
	! (export VIEW=check LIBERTY=$(VIEW_FAULTS)/$(1).lib MODE_SDC=$(VIEWS)/$(DESIGN)_$(2).sdc; \
		$(call run_openroad,flow/lib/views.tcl,views_fault_$(1)))
	grep -q '$(3)' $(LOGS)/views_fault_$(1).log
	@echo "views-fault: $(1) model rejected"
endef

# Show the model check failing on a missing, an empty and a truncated model, on a model checked against
# another mode's clocks, and on a model whose hclk arcs were moved to clk_hit
views-fault: $(VIEWS)/$(DESIGN)_func_slow.lib $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(VIEW_FAULTS)
	: > $(VIEW_FAULTS)/empty.lib
	head -n $$(( $$(wc -l < $<) / 2 )) $< > $(VIEW_FAULTS)/truncated.lib
	cp $< $(VIEW_FAULTS)/other_mode.lib
	sed 's/related_pin : "hclk"/related_pin : "clk_hit"/' $< > $(VIEW_FAULTS)/arcless.lib
	$(call view_fault,missing,func,FAIL .* is missing or empty)
	$(call view_fault,empty,func,FAIL .* is missing or empty)
	$(call view_fault,truncated,func,FAIL .* does not load)
	$(call view_fault,other_mode,shift,FAIL scan_clk: not a clock pin)
	$(call view_fault,arcless,func,FAIL hclk: no check or clock-to-output arc)
	@echo "views-fault: 5 bad models rejected"

# Pin table of the abstract, committed as doc/pins.rst
PIN_LEF ?= $(VIEWS)/$(DESIGN).lef
PIN_TABLE ?= doc/pins.rst
PIN_FAULTS := $(RESULTS)/pin_table_fault

.PHONY: pin-table pin-table-fault

pin-table: $(PIN_LEF) scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(PIN_LEF) $(PIN_TABLE)

# Run the table on one broken copy of the abstract, which must fail for the given reason and write nothing
define pin_fault
	! $(PYTHON) scripts/pin_table.py $(PIN_FAULTS)/$(1).lef $(PIN_FAULTS)/$(1).rst 2>&1 | tee $(PIN_FAULTS)/$(1).log
	grep -q '$(2)' $(PIN_FAULTS)/$(1).log
	test ! -e $(PIN_FAULTS)/$(1).rst
	@echo "pin-table-fault: $(1) abstract rejected"
endef

# Show the table failing on a missing port, a pin without geometry, two notch pins swapped, a pin off the
# outline, a pin that is no port and an abstract without the notch
pin-table-fault: $(PIN_LEF) scripts/pin_table.py
	rm -rf $(PIN_FAULTS)
	mkdir -p $(PIN_FAULTS)
	sed '/^  PIN link_ready$$/,/^  END link_ready$$/d' $< > $(PIN_FAULTS)/missing.lef
	sed '/^  PIN hclk$$/,/^  END hclk$$/{/^    PORT$$/,/^    END$$/d}' $< > $(PIN_FAULTS)/shapeless.lef
	sed -e 's/ tdc_strobe\[20\]$$/ swapped/' -e 's/ tdc_lead\[20\]$$/ tdc_strobe[20]/' -e 's/ swapped$$/ tdc_lead[20]/' \
		$< > $(PIN_FAULTS)/swapped.lef
	awk '/^  PIN scan_en$$/,/^  END scan_en$$/ {if ($$1 == "RECT") {$$2 -= 100; $$4 -= 100}} {print}' \
		$< > $(PIN_FAULTS)/inside.lef
	awk '/^  PIN hsel$$/,/^  END hsel$$/ {copy = copy $$0 "\n"} {print} \
		/^  END hsel$$/ {gsub(/hsel/, "hsel_spare", copy); printf "%s", copy}' $< > $(PIN_FAULTS)/extra.lef
	sed '/^  OBS$$/,/^  END$$/d' $< > $(PIN_FAULTS)/notchless.lef
	$(call pin_fault,missing,^FAIL port link_ready of fretsaw_trm has no pin$$)
	$(call pin_fault,shapeless,^FAIL pin hclk has no geometry$$)
	$(call pin_fault,swapped,^FAIL notch pin [0-9]* along the notch is tdc_lead\[20\]. tdc_strobe\[20\] expected$$)
	$(call pin_fault,inside,^FAIL pin scan_en at .* lies on no edge of the outline$$)
	$(call pin_fault,extra,^FAIL pin hsel_spare is no port of fretsaw_trm$$)
	$(call pin_fault,notchless,^FAIL no notch obstruction at the origin)
	@echo "pin-table-fault: 6 broken abstracts rejected"
