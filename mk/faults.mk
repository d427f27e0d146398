# Planted faults: each drawn fault must be caught by the check its area names

.PHONY: faults faults-full faults-locate-check ingest-faults-check grid-faults-check fft-faults-check eth-faults-check \
        sdram-faults-check flow-faults-check top-faults-check
test: faults faults-locate-check

# CI runs the first three rows, one in the constraints and one each in two units. Every row,
# including those that a top-level case must catch, runs in the release checks.
faults:
	python3 scripts/plant_faults.py run --only 1 --only 2 --only 3

# Rows run four at a time, each in its own copy of the tree. A baseline that runs past the
# time-out fails every row of its check, so the time-out leaves room for a loaded machine: the
# top-level checks took 440 s alone and timed out at 900 s beside the other release checks.
FAULT_JOBS ?= 4
FAULT_TIMEOUT ?= 2400

faults-full:
	python3 scripts/plant_faults.py run --baseline --jobs $(FAULT_JOBS) --timeout $(FAULT_TIMEOUT)

# The runner must follow a row through later edits and refuse a tie, an uncommitted row and a
# line that never held the row's text
faults-locate-check:
	python3 tests/faults/test_locate.py

ingest-faults-check:
	UNIT_TIMEOUT=240 $(MAKE) --no-print-directory unit-tests UNIT_TESTS=ingest

grid-faults-check:
	UNIT_TIMEOUT=240 $(MAKE) --no-print-directory unit-tests UNIT_TESTS="lane lane-single"

fft-faults-check:
	UNIT_TIMEOUT=240 $(MAKE) --no-print-directory unit-tests UNIT_TESTS="fft column"

eth-faults-check sdram-faults-check:
	$(MAKE) --no-print-directory unit-tests-eth

flow-faults-check:
	$(MAKE) --no-print-directory ingest-ooc

# The short top-level case compares every image bit for bit, the core reset case checks the drop
# reasons of the dump record, and the grid-limit and grid-wait cases reach reason 9 and reason 7.
# Run two at a time, longest first, to stay well within the runner's time-out.
# The drop burst sends twenty engine drops in a row through the dump record's buffer
TOP_FAULT_CASES := top-faults-short top-sim-grid-limit top-sim-grid-wait top-sim-reset-core top-sim-drop-burst

# Build the simulation first, because this file is read before the one that names it.
.PHONY: top-faults-short
top-faults-check:
	$(MAKE) --no-print-directory $(TOP_SIM_BIN) $(TOP_CASE_SHORT)/expected/meta.txt
	$(MAKE) --no-print-directory -j2 $(TOP_FAULT_CASES)

top-faults-short:
	$(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --max-ms 100
