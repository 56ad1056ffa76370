# OCC simulation
OCC_BUILD := $(BUILD)/occ_sim
NETLIST ?= $(RESULTS)/6_final.v

.PHONY: occ-sim occ-sim-fault occ-sim-netlist occ-sim-netlist-fault

occ-sim:
	$(PYTHON) tests/occ/run_occ_sim.py --build $(OCC_BUILD)/rtl

# Runs each deliberately broken OCC, which the simulation must reject
occ-sim-fault:
	$(PYTHON) tests/occ/run_occ_sim.py --build $(OCC_BUILD)/fault_select_rising \
	  --fault tests/occ/fault_select_rising.patch --expect-fail
	$(PYTHON) tests/occ/run_occ_sim.py --build $(OCC_BUILD)/fault_three_pulses \
	  --fault tests/occ/fault_three_pulses.patch --expect-fail

occ-sim-netlist:
	mkdir -p $(OCC_BUILD)/netlist
	$(PYTHON) tests/occ/run_occ_sim.py --build $(OCC_BUILD)/netlist --netlist $(NETLIST) \
	  2>&1 | tee $(OCC_BUILD)/netlist.log

# Runs copies of the netlist with a broken OCC, which the simulation must reject
occ-sim-netlist-fault:
	mkdir -p $(OCC_BUILD)
	for fault in gate-tied select-clock-inverted; do \
	  $(PYTHON) tests/occ/run_occ_sim.py --build $(OCC_BUILD)/netlist_$$fault --netlist $(NETLIST) \
	    --netlist-fault $$fault --expect-fail 2>&1 | tee $(OCC_BUILD)/netlist_$$fault.log || exit 1; \
	done

# OCC simulation with the routed block's delays
OCC_SDF_CORNERS := slow fast
OCC_SDF_FAULTS := third-pulse select-clock-inverted annotation-dropped

.PHONY: occ-sdf occ-sim-sdf occ-sim-sdf-fault

# Writes each corner's SDF and clock pin arrivals from the routed database, in an openroad session
# with that corner alone. The database is read where it is and never rebuilt from here.
occ-sdf:
	for corner in $(OCC_SDF_CORNERS); do \
	  test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final_$$corner.spef \
	    || { echo "FAIL no routed database or $$corner parasitics in $(RESULTS)"; exit 1; }; \
	  mkdir -p $(OCC_BUILD)/sdf/$$corner; \
	  rm -f $(OCC_BUILD)/sdf/$$corner/clock_arrivals.txt $(OCC_BUILD)/sdf/$$corner/$(DESIGN).sdf; \
	  CORNER=$$corner SDF_OUT=$(OCC_BUILD)/sdf/$$corner $(OPENROAD) tests/occ/write_sdf.tcl \
	    2>&1 | tee $(OCC_BUILD)/sdf/$$corner/write_sdf.log || exit 1; \
	done

occ-sim-sdf: occ-sdf
	status=0; \
	for corner in $(OCC_SDF_CORNERS); do \
	  $(PYTHON) tests/occ/run_occ_sdf.py --netlist $(NETLIST) --corner $$corner \
	    --sdf $(OCC_BUILD)/sdf/$$corner/$(DESIGN).sdf --arrivals $(OCC_BUILD)/sdf/$$corner/clock_arrivals.txt \
	    --build $(OCC_BUILD)/sdf_$$corner 2>&1 | tee $(OCC_BUILD)/sdf_$$corner.log || status=1; \
	done; \
	exit $$status

# Runs each corner on broken copies of the netlist or of the annotation, and on the other corner's
# SDF, which the simulation must reject
occ-sim-sdf-fault: occ-sdf
	for corner in $(OCC_SDF_CORNERS); do \
	  for fault in $(OCC_SDF_FAULTS); do \
	    $(PYTHON) tests/occ/run_occ_sdf.py --netlist $(NETLIST) --corner $$corner \
	      --sdf $(OCC_BUILD)/sdf/$$corner/$(DESIGN).sdf --arrivals $(OCC_BUILD)/sdf/$$corner/clock_arrivals.txt \
	      --build $(OCC_BUILD)/sdf_$${corner}_$$fault --fault $$fault --expect-fail \
	      2>&1 | tee $(OCC_BUILD)/sdf_$${corner}_$$fault.log || exit 1; \
	  done; \
	  other=$$(echo $(OCC_SDF_CORNERS) | tr ' ' '\n' | grep -vx $$corner); \
	  $(PYTHON) tests/occ/run_occ_sdf.py --netlist $(NETLIST) --corner $$corner \
	    --sdf $(OCC_BUILD)/sdf/$$other/$(DESIGN).sdf --arrivals $(OCC_BUILD)/sdf/$$corner/clock_arrivals.txt \
	    --build $(OCC_BUILD)/sdf_$${corner}_wrong-corner --expect-fail \
	    2>&1 | tee $(OCC_BUILD)/sdf_$${corner}_wrong-corner.log || exit 1; \
	done
