# Crossings between the fast clocks in capture
CROSSINGS_BUILD := $(BUILD)/crossings
CROSSINGS_TABLE ?= doc/integration.rst

.PHONY: crossings-table crossings-table-fault

# Lists every path between clk_hit and clk_core in the routed database and names it by its table row.
# The database is read in place and never rebuilt from here.
crossings-table:
	test -f $(RESULTS)/6_final.odb || { echo "FAIL no routed database in $(RESULTS)"; exit 1; }
	mkdir -p $(CROSSINGS_BUILD)/check
	CROSSINGS_TABLE=$(CROSSINGS_TABLE) CROSSINGS_OUT=$(CROSSINGS_BUILD)/check \
	  $(OPENROAD) scripts/crossings_check.tcl 2>&1 | tee $(CROSSINGS_BUILD)/check.log

# Drops the table's first row, whose paths the check must then report as unnamed
crossings-table-fault:
	test -f $(RESULTS)/6_final.odb || { echo "FAIL no routed database in $(RESULTS)"; exit 1; }
	mkdir -p $(CROSSINGS_BUILD)/fault
	! CROSSINGS_TABLE=$(CROSSINGS_TABLE) CROSSINGS_OUT=$(CROSSINGS_BUILD)/fault CROSSINGS_DROP_ROW=1 \
	  $(OPENROAD) scripts/crossings_check.tcl 2>&1 | tee $(CROSSINGS_BUILD)/fault.log
	grep -q '^FAIL crossing not in the table: hit to core .*write_gray -> .*u_write_pointer_sync.stage1$$' \
	  $(CROSSINGS_BUILD)/fault.log
