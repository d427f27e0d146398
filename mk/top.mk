# Top level: lint, synthesis, packing and the top-level testbench

TOP_BUILD := $(BUILD)/top
TOP_RTL := $(wildcard rtl/common/*.v rtl/eth/*.v rtl/ingest/*.v rtl/sdram/*.v rtl/grid/*.v rtl/fft/*.v \
           rtl/top/*.v)
TOP_LINT_CONFIG := rtl/ingest/ingest_lint.vlt rtl/top/castle_img_top.vlt
TOP_SIM_LIB := tests/sim_lib/ecp5_prims.v tests/sim_lib/ehxplll_sim.v tests/top/ecp5_io_sim.v
TOP_TB := tests/top/tb_top.v
TOP_TB_CPP := tests/top/tb_top.cpp tests/sim_models/sdram_model.cpp
TOP_TB_H := tests/top/rgmii_phy.h tests/top/device_models.h tests/top/tb_script.h tests/sim_models/sdram_model.h

.PHONY: lint-top synth-top pack-top top-sim top-sim-faults top-sim-resets top-sim-reset-core \
        top-sim-reset-corr top-sim-reset-host top-sim-reset-images top-sim-review top-sim-one-band \
        top-sim-half-cell top-sim-lose top-sim-full
test: lint-top top-sim top-sim-resets top-sim-reset-images top-sim-review synth-top pack-top

lint-top:
	@echo "lint-top: verilator -Wall on castle_img_top"
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(TOP_LINT_CONFIG) --top-module castle_img_top $(TOP_SIM_LIB) $(TOP_RTL)

# Top-level testbench in Verilator
TOP_SIM_BIN := $(TOP_BUILD)/sim/Vtb_top
TOP_SIM_JOBS ?= 4
TOP_CASE_SHORT := $(TOP_BUILD)/case_short

$(TOP_SIM_BIN): $(TOP_RTL) $(TOP_SIM_LIB) $(TOP_TB) $(TOP_TB_CPP) $(TOP_TB_H) rtl/top/castle_img_top.vlt
	@mkdir -p $(TOP_BUILD)/sim
	verilator --cc --exe --build -j $(TOP_SIM_JOBS) --timing --timescale 1ps/1ps -O3 -MAKEFLAGS "OPT_FAST=-O3" \
	    $(TOP_LINT_CONFIG) --top-module tb_top --Mdir $(TOP_BUILD)/sim -o Vtb_top \
	    -CFLAGS "-std=c++17 -I$(CURDIR)/tests/sim_models -I$(CURDIR)/tests/top" \
	    $(TOP_SIM_LIB) $(TOP_RTL) $(TOP_TB) $(addprefix $(CURDIR)/,$(TOP_TB_CPP))

$(TOP_CASE_SHORT)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_SHORT)
	python3 -m model.gen --case mixed_points --antennas 8 --dumps 2 --out $(TOP_CASE_SHORT)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_SHORT)/expected/meta.json $@

top-sim: $(TOP_SIM_BIN) $(TOP_CASE_SHORT)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --max-ms 100
	$(MAKE) --no-print-directory top-sim-faults

# Each check must fail on its planted fault: a wrong pixel in the expected image, read data
# that reaches the FPGA too late for the capture phase, and an ingest that stops taking
# samples for 600 us while three dumps arrive, which overflows the 16 KiB correlator receive
# FIFO. The two dumps of the short case fit in that FIFO whole, so the third dump is needed.
top-sim-faults: $(TOP_SIM_BIN) $(TOP_CASE_SHORT)/expected/meta.txt $(TOP_BUILD)/case_reset_images/expected/meta.txt
	@rm -rf $(TOP_BUILD)/case_fault && cp -r $(TOP_CASE_SHORT) $(TOP_BUILD)/case_fault
	python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(2 * (130 * 256 + 120)); \
	    v = f.read(2); f.seek(2 * (130 * 256 + 120)); f.write(bytes([v[0] ^ 1, v[1]]))" \
	    $(TOP_BUILD)/case_fault/expected/dump0001_ch00.bin
	@failed=0; \
	if $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_fault --max-ms 4 > $(TOP_BUILD)/fault_pixel.log 2>&1 || true; \
	    grep -q "channel 0: 1 pixels differ" $(TOP_BUILD)/fault_pixel.log; then \
	    echo "top-sim-faults: wrong expected pixel caught"; \
	else echo "top-sim-faults: wrong expected pixel MISSED"; failed=$$((failed + 1)); fi; \
	if $(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --max-ms 4 --sdram-round-trip-ns 8 > $(TOP_BUILD)/fault_capture.log 2>&1 || true; \
	    grep -q "read captures while DQ changes" $(TOP_BUILD)/fault_capture.log; then \
	    echo "top-sim-faults: late read data caught"; \
	else echo "top-sim-faults: late read data MISSED"; failed=$$((failed + 1)); fi; \
	if $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_reset_images --max-ms 8 --hold-ingest 0.55:600 > $(TOP_BUILD)/fault_overflow.log 2>&1 || true; \
	    grep -q "counter PACKETS_DROPPED reads [1-9][0-9]*, expected 0" $(TOP_BUILD)/fault_overflow.log; then \
	    echo "top-sim-faults: receive FIFO overflow caught"; \
	else echo "top-sim-faults: receive FIFO overflow MISSED"; failed=$$((failed + 1)); fi; \
	echo "top-sim-faults: $$((3 - failed)) passed, $$failed failed"; test $$failed -eq 0

# Reset one domain alone while dump 1 arrives. Dump 2 must image bit-exactly, and dump 1
# must be dropped as the reset table says: reason 8 for the core, reason 1 at the next
# dump start for the correlator receiver, and not at all for the host receiver. The
# correlator receive reset loses the packet on the wire, which no counter shows.
top-sim-resets: top-sim-reset-core top-sim-reset-corr top-sim-reset-host

top-sim-reset-core: $(TOP_SIM_BIN) $(TOP_CASE_SHORT)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --dump-period-ms 1 --reset 3:1 --expect-drop 1:8 --max-ms 100

top-sim-reset-corr: $(TOP_SIM_BIN) $(TOP_CASE_SHORT)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --dump-period-ms 1 --reset 3:2 --expect-drop 1:1 \
	    --expect-counter PACKETS=11 --max-ms 100

top-sim-reset-host: $(TOP_SIM_BIN) $(TOP_CASE_SHORT)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --dump-period-ms 1 --reset 3:4 --max-ms 100

# Reset the core 6 ms into a run of three dumps 5 ms apart. Dump 1 is then leaving
# image by image with the rest of its images queued, and dump 2 has just arrived and
# is being gridded. Both must be flagged with reason 8 and never sent in full, and
# dump 3, which arrives after the reset, must image bit-exactly.
TOP_CASE_RESET_IMAGES := $(TOP_BUILD)/case_reset_images

$(TOP_CASE_RESET_IMAGES)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_RESET_IMAGES)
	python3 -m model.gen --case mixed_points --antennas 8 --dumps 3 --out $(TOP_CASE_RESET_IMAGES)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_RESET_IMAGES)/expected/meta.json $@

top-sim-reset-images: $(TOP_SIM_BIN) $(TOP_CASE_RESET_IMAGES)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_RESET_IMAGES) --dump-period-ms 5 --reset-at-ms 6:1 \
	    --expect-drop 1:8 --expect-drop 2:8 --max-ms 70

# Design review cases: every visibility of a channel in one band, half-cell v values, and
# a dump with a lost packet followed by a dump with a duplicate packet
TOP_CASE_ONE_BAND := $(TOP_BUILD)/case_one_band
TOP_CASE_HALF_CELL := $(TOP_BUILD)/case_half_cell
TOP_CASE_LOSE := $(TOP_BUILD)/case_lose

$(TOP_CASE_ONE_BAND)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_ONE_BAND)
	python3 -m model.gen --case one_band --antennas 8 --dumps 1 --out $(TOP_CASE_ONE_BAND)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_ONE_BAND)/expected/meta.json $@

$(TOP_CASE_HALF_CELL)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_HALF_CELL)
	python3 -m model.gen --case half_cell --antennas 8 --dumps 1 --out $(TOP_CASE_HALF_CELL)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_HALF_CELL)/expected/meta.json $@

$(TOP_CASE_LOSE)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_LOSE)
	python3 -m model.gen --case mixed_points --antennas 8 --dumps 3 --lose 0:3 --duplicate 1:2 --out $(TOP_CASE_LOSE)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_LOSE)/expected/meta.json $@

top-sim-review: top-sim-one-band top-sim-half-cell top-sim-lose

top-sim-one-band: $(TOP_SIM_BIN) $(TOP_CASE_ONE_BAND)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_ONE_BAND) --max-ms 60

top-sim-half-cell: $(TOP_SIM_BIN) $(TOP_CASE_HALF_CELL)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_HALF_CELL) --max-ms 60

top-sim-lose: $(TOP_SIM_BIN) $(TOP_CASE_LOSE)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_LOSE) --max-ms 120

# Cases written from the specification, each with its script in tests/cases/top
TOP_SCRIPTS := tests/cases/top
TOP_GEN_SHORT := --case mixed_points --antennas 8
TOP_GEN_first_host := $(TOP_GEN_SHORT) --dumps 1
TOP_GEN_first_corr := $(TOP_GEN_SHORT) --dumps 1
TOP_GEN_first_core := $(TOP_GEN_SHORT) --dumps 2
TOP_GEN_reset_sys := $(TOP_GEN_SHORT) --dumps 3 --lose 1:3 --lose 1:4 --lose 1:5
TOP_GEN_bad_frames := $(TOP_GEN_SHORT) --dumps 1 --inject badfcs:0:1 --inject runt:0:2 --inject foreign:0:3 \
    --inject stale:0:4 --duplicate 0:2
TOP_GEN_link_loss := $(TOP_GEN_SHORT) --dumps 2 --lose 0:3 --lose 0:4 --lose 0:5
TOP_GEN_grid_reset := $(TOP_GEN_SHORT) --dumps 2
TOP_GEN_commit := $(TOP_GEN_SHORT) --dumps 2 --recalibrate 1
TOP_GEN_zenith := --case zenith_bright --antennas 8 --dumps 1
TOP_GEN_grid_limit := $(TOP_GEN_SHORT) --dumps 2
TOP_GEN_host_port := $(TOP_GEN_SHORT) --dumps 1 --timestamp-base 0x0123000000000000
TOP_GEN_flash := $(TOP_GEN_SHORT) --dumps 0
TOP_GEN_drop_burst := $(TOP_GEN_SHORT) --dumps 1
TOP_GEN_status_overflow := $(TOP_GEN_SHORT) --dumps 1
TOP_GEN_grid_wait := $(TOP_GEN_SHORT) --dumps 3
TOP_GEN_reset_close := $(TOP_GEN_SHORT) --dumps 13
TOP_GEN_grid_limit_band := $(TOP_GEN_SHORT) --dumps 3
TOP_GEN_grid_ready := $(TOP_GEN_SHORT) --dumps 4
TOP_GEN_dump_storm := $(TOP_GEN_SHORT) --dumps 2 --dump-per-packet 1:100
TOP_WORST_ANTENNAS ?= 256
TOP_GEN_worst := --case regular_grid --antennas $(TOP_WORST_ANTENNAS) --dumps 2

$(TOP_BUILD)/case_%/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py $(wildcard $(TOP_SCRIPTS)/*.json)
	@mkdir -p $(TOP_BUILD)/case_$*
	python3 -m model.gen $(TOP_GEN_$*) --out $(TOP_BUILD)/case_$*
	python3 tests/top/meta_to_txt.py $(TOP_BUILD)/case_$*/expected/meta.json $@

TOP_SIM_CASE = $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_$(1) --script $(TOP_SCRIPTS)/$(1).tbs

.PHONY: top-sim-cases top-sim-first top-sim-first-host top-sim-first-corr top-sim-first-core top-sim-reset-sys \
        top-sim-bad-frames top-sim-link-loss top-sim-grid-reset top-sim-commit top-sim-zenith top-sim-grid-limit \
        top-sim-host-port top-sim-flash top-sim-drop-burst top-sim-grid-wait top-sim-worst top-sim-case-faults \
        top-sim-reset-close top-sim-grid-limit-band top-sim-grid-ready top-sim-dump-storm top-sim-status-overflow
top-sim-cases: top-sim-first top-sim-reset-sys top-sim-bad-frames top-sim-link-loss top-sim-grid-reset \
               top-sim-commit top-sim-zenith top-sim-grid-limit top-sim-host-port top-sim-flash top-sim-drop-burst \
               top-sim-grid-wait top-sim-reset-close top-sim-grid-limit-band top-sim-grid-ready \
               top-sim-status-overflow
top-sim-first: top-sim-first-host top-sim-first-corr top-sim-first-core

test: top-sim-cases top-sim-case-faults

# Every reset alone in mid-traffic, then an access in the first cycle after it ends
top-sim-first-host: $(TOP_SIM_BIN) $(TOP_BUILD)/case_first_host/expected/meta.txt
	$(call TOP_SIM_CASE,first_host) --max-ms 60

top-sim-first-corr: $(TOP_SIM_BIN) $(TOP_BUILD)/case_first_corr/expected/meta.txt
	$(call TOP_SIM_CASE,first_corr) --max-ms 60

top-sim-first-core: $(TOP_SIM_BIN) $(TOP_BUILD)/case_first_core/expected/meta.txt
	$(call TOP_SIM_CASE,first_core) --dump-period-ms 1 --expect-drop 1:8 --max-ms 100

top-sim-reset-sys: $(TOP_SIM_BIN) $(TOP_BUILD)/case_reset_sys/expected/meta.txt
	$(call TOP_SIM_CASE,reset_sys) --dump-period-ms 5 --expect-drop 1:4 --expect-drop 2:4 --max-ms 100

# Frames to be dropped mixed into a dump, and a correlator link lost in the middle of one
top-sim-bad-frames: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bad_frames/expected/meta.txt
	$(call TOP_SIM_CASE,bad_frames) --max-ms 60

top-sim-link-loss: $(TOP_SIM_BIN) $(TOP_BUILD)/case_link_loss/expected/meta.txt
	$(call TOP_SIM_CASE,link_loss) --dump-period-ms 5 --expect-drop 1:2 --max-ms 100

# Link loss and a core reset while dump 1 is gridded
top-sim-grid-reset: $(TOP_SIM_BIN) $(TOP_BUILD)/case_grid_reset/expected/meta.txt
	$(call TOP_SIM_CASE,grid_reset) --dump-period-ms 5 --expect-drop 1:8 --max-ms 100

# Calibration commit in mid-dump with the busy and refused writes around it
top-sim-commit: $(TOP_SIM_BIN) $(TOP_BUILD)/case_commit/expected/meta.txt
	$(call TOP_SIM_CASE,commit) --dump-period-ms 5 --max-ms 120

top-sim-zenith: $(TOP_SIM_BIN) $(TOP_BUILD)/case_zenith/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_zenith --max-ms 60

# Gridding abandoned after GRID_LIMIT_US, then the next dump imaged
top-sim-grid-limit: $(TOP_SIM_BIN) $(TOP_BUILD)/case_grid_limit/expected/meta.txt
	$(call TOP_SIM_CASE,grid_limit) --dump-period-ms 5 --expect-drop 1:9 --max-ms 100

# Dump 2 waits for the image buffer that dump 1 still sends from and is dropped with reason 7.
# The run ends once the first images of dump 3 have been checked, which keeps it short.
top-sim-grid-wait: $(TOP_SIM_BIN) $(TOP_BUILD)/case_grid_wait/expected/meta.txt
	$(call TOP_SIM_CASE,grid_wait) --expect-drop 2:7 --until-ms 40.5

# PPS, register map rules, malformed requests and MDIO on both PHYs, over the first images
top-sim-host-port: $(TOP_SIM_BIN) $(TOP_BUILD)/case_host_port/expected/meta.txt
	$(call TOP_SIM_CASE,host_port) --until-ms 4.5

top-sim-flash: $(TOP_SIM_BIN) $(TOP_BUILD)/case_flash/expected/meta.txt
	$(call TOP_SIM_CASE,flash) --max-ms 10

# More drop events than the status path can send while an image leaves
top-sim-drop-burst: $(TOP_SIM_BIN) $(TOP_BUILD)/case_drop_burst/expected/meta.txt
	$(call TOP_SIM_CASE,drop_burst) --until-ms 6

# Twenty status events while the host link is down. Fourteen fill the status queue as far as
# the packet engine may, and leave once the link is up. The other six count in STATUS_OVERFLOWS.
top-sim-status-overflow: $(TOP_SIM_BIN) $(TOP_BUILD)/case_status_overflow/expected/meta.txt
	$(call TOP_SIM_CASE,status_overflow) --until-ms 6

# A sys_clk reset from 3 cycles before to 20 cycles after the complete beat of each of
# twelve dumps. Every one of them must get its reason-4 frame, and dump 13 images.
top-sim-reset-close: $(TOP_SIM_BIN) $(TOP_BUILD)/case_reset_close/expected/meta.txt
	$(call TOP_SIM_CASE,reset_close) --dump-period-ms 1 --max-ms 80

# Grid limit passing before the first band of a dump reaches the FFT, then reason 7 timed
# from binning for a dump that waits unoffered behind another
top-sim-grid-limit-band: $(TOP_SIM_BIN) $(TOP_BUILD)/case_grid_limit_band/expected/meta.txt
	$(call TOP_SIM_CASE,grid_limit_band) --expect-drop 2:9 --max-ms 120

top-sim-grid-ready: $(TOP_SIM_BIN) $(TOP_BUILD)/case_grid_ready/expected/meta.txt
	$(call TOP_SIM_CASE,grid_ready) --expect-drop 2:9 --expect-drop 3:7 --max-ms 120

# A correlator that starts a new dump with every packet, at line rate, while a dump is gridded.
# Every storm dump must be reported and the dump after the storm imaged whole.
test: top-sim-dump-storm
top-sim-dump-storm: $(TOP_SIM_BIN) $(TOP_BUILD)/case_dump_storm/expected/meta.txt
	$(call TOP_SIM_CASE,dump_storm) --dump-gap-us 0 --max-ms 120

# Each script check must fail on its planted fault: a wrong register value, a response to a
# request that must get none, a refused write expected done, and a wrong image timestamp
top-sim-case-faults: $(TOP_SIM_BIN) $(TOP_BUILD)/case_flash/expected/meta.txt $(TOP_BUILD)/case_host_port/expected/meta.txt
	@rm -rf $(TOP_BUILD)/case_stamp_fault && cp -r $(TOP_BUILD)/case_host_port $(TOP_BUILD)/case_stamp_fault
	python3 -c "import sys, re; path = sys.argv[1]; text = open(path).read(); \
	    open(path, 'w').write(re.sub(r'^dump 1 (\d+)', lambda m: 'dump 1 %d' % (int(m.group(1)) + 1), text, flags=re.M))" \
	    $(TOP_BUILD)/case_stamp_fault/expected/meta.txt
	@failed=0; \
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_flash --script $(TOP_SCRIPTS)/faults.tbs --max-ms 5 > $(TOP_BUILD)/fault_script.log 2>&1; \
	for pattern in "gave 0xca570001, expected 0xca570002" "should get no response but got one" \
	               "write 0x000018 .* status 2, expected 0"; do \
	    if grep -q "$$pattern" $(TOP_BUILD)/fault_script.log; then echo "top-sim-case-faults: caught: $$pattern"; \
	    else echo "top-sim-case-faults: MISSED: $$pattern"; failed=$$((failed + 1)); fi; \
	done; \
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_stamp_fault --until-ms 2.2 > $(TOP_BUILD)/fault_stamp.log 2>&1; \
	if grep -q "image of dump 1 carries timestamp" $(TOP_BUILD)/fault_stamp.log; then \
	    echo "top-sim-case-faults: caught: wrong image timestamp"; \
	else echo "top-sim-case-faults: MISSED: wrong image timestamp"; failed=$$((failed + 1)); fi; \
	echo "top-sim-case-faults: $$((4 - failed)) caught, $$failed missed"; test $$failed -eq 0

# Two dumps of the worst alignment on a regular layout at line rate, outside CI. Each dump
# must be gridded within the 125 ms period.
top-sim-worst: $(TOP_SIM_BIN) $(TOP_BUILD)/case_worst/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_worst --dump-period-ms 125 --gridding-limit-ms 125 --max-ms 550

# Full dense-core dumps at line rate, outside CI. TOP_FULL_ANTENNAS picks the station, and
# a station of more than 256 antennas sends header version 2.
TOP_FULL_DUMPS ?= 1
TOP_FULL_ANTENNAS ?= 256
TOP_FULL_VERSION := $(shell test $(TOP_FULL_ANTENNAS) -gt 256 && echo 2 || echo 1)
TOP_CASE_FULL := $(TOP_BUILD)/case_full_$(TOP_FULL_ANTENNAS)_$(TOP_FULL_DUMPS)

$(TOP_CASE_FULL)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(TOP_CASE_FULL)
	python3 -m model.gen --case mixed_points --antennas $(TOP_FULL_ANTENNAS) --header-version $(TOP_FULL_VERSION) \
	    --dumps $(TOP_FULL_DUMPS) --out $(TOP_CASE_FULL)
	python3 tests/top/meta_to_txt.py $(TOP_CASE_FULL)/expected/meta.json $@

top-sim-full: $(TOP_SIM_BIN) $(TOP_CASE_FULL)/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_CASE_FULL) --dump-period-ms 125 --max-ms $$(( 125 * $(TOP_FULL_DUMPS) + 300 )) \
	    --report-rates

# Synthesis of the whole design. Every SDRAM pin register carries syn_useioff in the
# RTL, which places it in the I/O cell of its pin.
TOP_JSON := $(TOP_BUILD)/castle_img_top.json

$(TOP_JSON): $(TOP_RTL) mk/top.mk
	@mkdir -p $(TOP_BUILD)
	@echo "synth-top: yosys synth_ecp5 on castle_img_top"
	yosys -q -l $(TOP_BUILD)/synth.log -p "read_verilog $(TOP_RTL); hierarchy -top castle_img_top; \
	    synth_ecp5 -nowidelut -top castle_img_top -json $@; tee -o $(TOP_BUILD)/synth_stat.txt stat"

synth-top: $(TOP_JSON)
	python3 tests/top/utilisation.py $(TOP_BUILD)/synth_stat.txt

# Packing for the device, the last step that CI can afford
TOP_PACKED := $(TOP_BUILD)/castle_img_packed.json

pack-top: $(TOP_JSON)
	@echo "pack-top: nextpnr-ecp5 --pack-only for LFE5U-85F-7 CABGA554"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/castle_img.lpf --json $(TOP_JSON) \
	    --pack-only --write $(TOP_PACKED) --log $(TOP_BUILD)/pack.log > /dev/null 2>&1 || { tail -20 $(TOP_BUILD)/pack.log; exit 1; }
	python3 tests/top/pack_report.py $(TOP_BUILD)/pack.log
	python3 scripts/check_iologic.py $(TOP_PACKED)
