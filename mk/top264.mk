# Top-level cases of the 264-antenna station

$(TOP_SIM_BIN): tests/top/station.h

.PHONY: top-sim-264 top-sim-modes top-sim-worst-264
test: top-sim-264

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
