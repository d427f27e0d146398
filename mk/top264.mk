# Top-level cases of the 264-antenna station

$(TOP_SIM_BIN): tests/top/station.h

.PHONY: top-sim-264 top-sim-versions top-sim-versions-fault top-sim-modes top-sim-worst-264
test: top-sim-264 top-sim-versions

# One full 264-antenna dump with header version 2, every packet sent. Antennas 8 to 255 are
# flagged so that gridding is short, and antenna 263 through mask word 8. Baselines from 32,765
# on (packets 6,553 and up) arrive all the same, and the pairs of antennas 256 to 262 among them
# are imaged, with gains and positions unlike those of antennas 0 to 7.
TOP264_FLAGS := --flag-antennas 8-255,263
TOP264_GEN := --case mixed_points --antennas 264 --header-version 2 $(TOP264_FLAGS)
TOP_CASE_264 := $(TOP_BUILD)/case_264

$(TOP_CASE_264)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_264)
	python3 -m model.gen $(TOP264_GEN) --dumps 1 --out $(TOP_CASE_264)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_264)/expected/meta.json $@

top-sim-264: $(TOP_SIM_BIN) $(TOP_CASE_264)/expected/meta.txt
	@echo "top-sim-264: one dump of 6,944 packets at 264 antennas, header version 2"
	@start=$$(date +%s); \
	$(TOP_SIM_BIN) --case $(TOP_CASE_264) --script $(TOP_SCRIPTS)/station_264.tbs --max-ms 200 || exit 1; \
	echo "top-sim-264: passed in $$(( $$(date +%s) - start )) s"

# One packet of each header version at ANTENNA_COUNT 264 and then 256, each the first of a new
# dump: a version-1 packet at 264 is a wrong antenna count whatever its byte 23 says, a version-2
# packet is judged by its 16-bit count at both, and version 3 is a bad header
TOP_CASE_VERSIONS := $(TOP_BUILD)/case_versions

$(TOP_CASE_VERSIONS)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py tests/top/version_case.py
	@mkdir -p $(TOP_CASE_VERSIONS)
	python3 tests/top/version_case.py --out $(TOP_CASE_VERSIONS)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_VERSIONS)/expected/meta.json $@

top-sim-versions: $(TOP_SIM_BIN) $(TOP_CASE_VERSIONS)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_VERSIONS) --script $(TOP_SCRIPTS)/versions.tbs --max-ms 20
	$(MAKE) --no-print-directory top-sim-versions-fault

# The same run must fail when the case expects the version-1 packet at 264 antennas to be taken
top-sim-versions-fault: $(TOP_SIM_BIN) $(TOP_CASE_VERSIONS)/expected/meta.txt
	@rm -rf $(TOP_BUILD)/case_versions_fault && cp -r $(TOP_CASE_VERSIONS) $(TOP_BUILD)/case_versions_fault
	sed -i '/^drop 4 3$$/d' $(TOP_BUILD)/case_versions_fault/expected/meta.txt
	@if $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_versions_fault --script $(TOP_SCRIPTS)/versions.tbs --max-ms 20 \
	    > $(TOP_BUILD)/fault_versions.log 2>&1; then echo "top-sim-versions-fault: version-1 packet taken MISSED"; exit 1; \
	elif grep -q "unexpected drop of dump 4 reason 3" $(TOP_BUILD)/fault_versions.log; then \
	    echo "top-sim-versions-fault: version-1 packet taken caught"; \
	else echo "top-sim-versions-fault: the run failed for another reason"; tail -5 $(TOP_BUILD)/fault_versions.log; exit 1; fi

# ANTENNA_COUNT from 256 to 264 and back between dumps, each dump imaged bit-exact, with a
# version-1 packet at 264 antennas (reason 3) and version-2 dumps at 256
TOP_MODES_GEN_256 := --case mixed_points --antennas 256 --flag-antennas 8-255 --dumps 1
TOP_MODES_GEN_264 := --case mixed_points --antennas 264 --header-version 2 $(TOP264_FLAGS) --dumps 1
TOP_CASE_MODES := $(TOP_BUILD)/case_modes

$(TOP_CASE_MODES)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py tests/top/join_cases.py
	@mkdir -p $(TOP_CASE_MODES)
	python3 -m model.gen $(TOP_MODES_GEN_256) --first-seq 1 --out $(TOP_CASE_MODES)/part1
	python3 -m model.gen $(TOP_MODES_GEN_264) --first-seq 2 --out $(TOP_CASE_MODES)/part2
	python3 -m model.gen $(TOP_MODES_GEN_256) --header-version 2 --first-seq 4 --out $(TOP_CASE_MODES)/part3
	python3 tests/top/join_cases.py --out $(TOP_CASE_MODES) --version-one-after 2 \
	    $(TOP_CASE_MODES)/part1 $(TOP_CASE_MODES)/part2 $(TOP_CASE_MODES)/part3
	python3 tests/top/meta_to_txt.py $(TOP_CASE_MODES)/expected/meta.json $@

top-sim-modes: $(TOP_SIM_BIN) $(TOP_CASE_MODES)/expected/meta.txt
	@echo "top-sim-modes: ANTENNA_COUNT 256, 264 and 256 again, one dump each"
	@start=$$(date +%s); \
	$(TOP_SIM_BIN) --case $(TOP_CASE_MODES) --script $(TOP_SCRIPTS)/modes.tbs --max-ms 500 || exit 1; \
	echo "top-sim-modes: passed in $$(( $$(date +%s) - start )) s"

# Two dumps of the regular 264-antenna layout at line rate, outside CI. Each dump must be
# gridded within the 125 ms period and every image bit-exact.
TOP_CASE_WORST_264 := $(TOP_BUILD)/case_worst_264

$(TOP_CASE_WORST_264)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_WORST_264)
	python3 -m model.gen --case regular_grid --antennas 264 --header-version 2 --dumps 2 --out $(TOP_CASE_WORST_264)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_WORST_264)/expected/meta.json $@

top-sim-worst-264: $(TOP_SIM_BIN) $(TOP_CASE_WORST_264)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_WORST_264) --dump-period-ms 125 --gridding-limit-ms 125 --max-ms 550 --report-rates

# Check of the planted faults drawn in the packet engine's 264-antenna code
.PHONY: top264-faults-check
top264-faults-check:
	$(MAKE) --no-print-directory $(TOP_SIM_BIN) $(TOP_CASE_264)/expected/meta.txt $(TOP_CASE_VERSIONS)/expected/meta.txt
	$(MAKE) --no-print-directory -j2 top-sim-264 top-sim-versions
