# Reset races of the dual-clock FIFO, alone (tests/fifo/fifo_race_tb.sv)
FIFO_BUILD := $(BUILD)/fifo_race
FIFO_RACE_ARGS ?=

.PHONY: fifo-race fifo-race-fault

fifo-race:
	$(PYTHON) tests/fifo/run_fifo_race.py --build $(FIFO_BUILD)/rtl $(FIFO_RACE_ARGS)

# Copies whose write side clears its exported pointer without waiting for the read side to stop, or trusts a
# stop flag before it has been held for ten cycles, which the bench must reject
fifo-race-fault:
	$(PYTHON) tests/fifo/run_fifo_race.py --build $(FIFO_BUILD)/fault_no_hold --fault tests/fifo/fault_no_hold.patch \
	  $(FIFO_RACE_ARGS)
	$(PYTHON) tests/fifo/run_fifo_race.py --build $(FIFO_BUILD)/fault_stale_stop --fault tests/fifo/fault_stale_stop.patch \
	  $(FIFO_RACE_ARGS)
