# Netlist smoke test and primitive models

NETLIST_BUILD := $(BUILD)/netlist
NETLIST_JSON := $(BUILD)/top/castle_img_top.json
NETLIST_V := $(NETLIST_BUILD)/castle_img_top_netlist.v
NETLIST_TB := $(NETLIST_BUILD)/tb_top_netlist.v
NETLIST_SIM_BIN := $(NETLIST_BUILD)/sim/Vtb_top
NETLIST_SIM_JOBS ?= 4
NETLIST_CASE := $(NETLIST_BUILD)/case_smoke_264
NETLIST_SCRIPT := tests/cases/netlist/smoke_264.tbs
NETLIST_UNTIL_MS ?= 100
NETLIST_FAULT_CASE := $(NETLIST_BUILD)/case_smoke
NETLIST_FAULT_SCRIPT := tests/cases/netlist/smoke.tbs
NETLIST_FAULT_UNTIL_MS ?= 13.5

# The LUT, flip-flop, carry and distributed RAM models come from yosys itself.
# NO_INCLUDES leaves out its techmap wrappers, whose BB clashes with the testbench's own.
YOSYS_ECP5 := $(shell yosys-config --datdir)/ecp5
NETLIST_CELLS := $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh
NETLIST_PRIMS := tests/sim_lib/ecp5_prims.v tests/sim_lib/ehxplll_sim.v tests/sim_lib/ecp5_ebr_dsp.v \
                 tests/top/ecp5_io_sim.v
NETLIST_TB_CPP := tests/top/tb_top.cpp tests/sim_models/sdram_model.cpp
NETLIST_TB_H := tests/top/rgmii_phy.h tests/top/device_models.h tests/top/tb_script.h tests/top/station.h \
                tests/sim_models/sdram_model.h
NETLIST_VERILATOR := verilator --cc --exe --build --timing --timescale 1ps/1ps -DNO_INCLUDES \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-SPECIFYIGN

.PHONY: netlist-smoke netlist-sim netlist-faults netlist-prims netlist-prims-fault
netlist-smoke: netlist-prims netlist-sim netlist-faults

# Gate-level Verilog of the synth-top netlist. Each bidirectional TRELLIS_IO becomes the
# BB that it was mapped from, because Verilator rejects the tristate test in the yosys model.
$(NETLIST_V): $(NETLIST_JSON)
	@mkdir -p $(NETLIST_BUILD)
	@echo "netlist: write_verilog of $<"
	yosys -q -p "read_json $<; select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d; \
	    chtype -map TRELLIS_IO BB t:TRELLIS_IO; setparam -unset DIR t:BB; write_verilog -noattr $@"

$(NETLIST_TB): tests/top/tb_top.v $(NETLIST_V) tests/netlist/netlist_tb.py
	python3 tests/netlist/netlist_tb.py tests/top/tb_top.v $(NETLIST_V) $@

$(NETLIST_SIM_BIN): $(NETLIST_V) $(NETLIST_TB) $(NETLIST_PRIMS) $(NETLIST_TB_CPP) $(NETLIST_TB_H)
	@mkdir -p $(NETLIST_BUILD)/sim
	@echo "netlist: verilator build of the netlist testbench"
	$(NETLIST_VERILATOR) -j $(NETLIST_SIM_JOBS) -O3 -MAKEFLAGS "OPT_FAST=-O2" \
	    --top-module tb_top --Mdir $(NETLIST_BUILD)/sim -o Vtb_top \
	    -CFLAGS "-std=c++17 -I$(CURDIR)/tests/sim_models -I$(CURDIR)/tests/top" \
	    $(NETLIST_CELLS) $(NETLIST_PRIMS) $(NETLIST_V) $(NETLIST_TB) $(addprefix $(CURDIR)/,$(NETLIST_TB_CPP)) \
	    > $(NETLIST_BUILD)/verilator.log 2>&1 || { tail -30 $(NETLIST_BUILD)/verilator.log; exit 1; }

# One 264-antenna dump of the top-level case, with antennas 8 to 255 and 263 flagged
$(NETLIST_CASE)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(NETLIST_CASE)
	python3 -m model.gen $(TOP264_GEN) --dumps 1 --out $(NETLIST_CASE)
	python3 tests/top/meta_to_txt.py $(NETLIST_CASE)/expected/meta.json $@

$(NETLIST_FAULT_CASE)/expected/meta.txt: $(wildcard model/*.py) tests/top/meta_to_txt.py
	@mkdir -p $(NETLIST_FAULT_CASE)
	python3 -m model.gen --case mixed_points --antennas 8 --dumps 1 --out $(NETLIST_FAULT_CASE)
	python3 tests/top/meta_to_txt.py $(NETLIST_FAULT_CASE)/expected/meta.json $@

# Register traffic and one 264-antenna dump. The run stops at NETLIST_UNTIL_MS, after the first
# images, and it fails unless at least NETLIST_IMAGES of them arrived whole.
NETLIST_IMAGES ?= 1

netlist-sim: $(NETLIST_SIM_BIN) $(NETLIST_CASE)/expected/meta.txt $(NETLIST_SCRIPT)
	@echo "netlist-sim: dump 1 of mixed_points at 264 antennas until $(NETLIST_UNTIL_MS) ms"
	$(NETLIST_SIM_BIN) --case $(NETLIST_CASE) --script $(NETLIST_SCRIPT) --until-ms $(NETLIST_UNTIL_MS) \
	    | tee $(NETLIST_BUILD)/smoke.log
	python3 tests/netlist/smoke_check.py $(NETLIST_BUILD)/smoke.log --images $(NETLIST_IMAGES)

# The comparison must fail on a wrong expected pixel in channel 0 of dump 1, and a run that
# asks for a force inside the design must stop. Both run on an 8-antenna dump, whose first
# image leaves early.
netlist-faults: $(NETLIST_SIM_BIN) $(NETLIST_FAULT_CASE)/expected/meta.txt $(NETLIST_FAULT_SCRIPT)
	@echo "netlist-faults: a held ingest input, which the netlist testbench cannot force"
	@if $(NETLIST_SIM_BIN) --case $(NETLIST_FAULT_CASE) --script $(NETLIST_FAULT_SCRIPT) --hold-ingest 0.01:5 --until-ms 0.1 \
	    > $(NETLIST_BUILD)/fault_force.log 2>&1; then \
	    echo "netlist-faults: held ingest input ran on unforced"; exit 1; \
	elif grep -q "ready_level cannot be forced in the netlist" $(NETLIST_BUILD)/fault_force.log; then \
	    echo "netlist-faults: held ingest input stopped the run"; \
	else echo "netlist-faults: the force run failed for another reason"; tail -5 $(NETLIST_BUILD)/fault_force.log; exit 1; fi
	@rm -rf $(NETLIST_BUILD)/case_fault && cp -r $(NETLIST_FAULT_CASE) $(NETLIST_BUILD)/case_fault
	python3 tests/netlist/plant_pixel.py $(NETLIST_BUILD)/case_fault/expected/dump0001_ch00.bin 130 120
	@echo "netlist-faults: the same run against a wrong expected pixel"
	$(NETLIST_SIM_BIN) --case $(NETLIST_BUILD)/case_fault --script $(NETLIST_FAULT_SCRIPT) \
	    --until-ms $(NETLIST_FAULT_UNTIL_MS) > $(NETLIST_BUILD)/fault_pixel.log 2>&1 || true
	@if python3 tests/netlist/smoke_check.py $(NETLIST_BUILD)/fault_pixel.log --images $(NETLIST_IMAGES) \
	    > $(NETLIST_BUILD)/fault_pixel.check 2>&1; then \
	    echo "netlist-faults: wrong expected pixel MISSED"; exit 1; \
	elif grep -q "channel 0: 1 pixels differ" $(NETLIST_BUILD)/fault_pixel.log; then \
	    echo "netlist-faults: wrong expected pixel caught"; \
	else echo "netlist-faults: the fault run failed for another reason"; tail -5 $(NETLIST_BUILD)/fault_pixel.log; exit 1; fi

# Primitive models and the yosys cell models alone, then with a bit of the multiplier product flipped
NETLIST_PRIM_TB := tests/netlist/tb_primitives.v

netlist-prims: tests/sim_lib/ecp5_ebr_dsp.v $(NETLIST_PRIM_TB)
	@mkdir -p $(NETLIST_BUILD)/prims
	@echo "netlist-prims: DP16KD, MULT18X18D, TRELLIS_FF and TRELLIS_DPR16X4 models"
	$(NETLIST_VERILATOR) --binary -j $(NETLIST_SIM_JOBS) --top-module tb_primitives --Mdir $(NETLIST_BUILD)/prims \
	    $(NETLIST_CELLS) tests/sim_lib/ecp5_ebr_dsp.v $(NETLIST_PRIM_TB) > $(NETLIST_BUILD)/prims.log 2>&1 \
	    || { tail -30 $(NETLIST_BUILD)/prims.log; exit 1; }
	$(NETLIST_BUILD)/prims/Vtb_primitives
	$(MAKE) --no-print-directory netlist-prims-fault

netlist-prims-fault: tests/sim_lib/ecp5_ebr_dsp.v $(NETLIST_PRIM_TB)
	@mkdir -p $(NETLIST_BUILD)/prims_fault
	sed 's/= product\[35:0\];/= product[35:0] ^ 36'"'"'h000000400;/' tests/sim_lib/ecp5_ebr_dsp.v \
	    > $(NETLIST_BUILD)/prims_fault/ecp5_ebr_dsp.v
	@cmp -s tests/sim_lib/ecp5_ebr_dsp.v $(NETLIST_BUILD)/prims_fault/ecp5_ebr_dsp.v \
	    && { echo "netlist-prims-fault: the fault was not planted"; exit 1; } || true
	$(NETLIST_VERILATOR) --binary -j $(NETLIST_SIM_JOBS) --top-module tb_primitives \
	    --Mdir $(NETLIST_BUILD)/prims_fault/obj $(NETLIST_CELLS) $(NETLIST_BUILD)/prims_fault/ecp5_ebr_dsp.v $(NETLIST_PRIM_TB) \
	    > $(NETLIST_BUILD)/prims_fault.log 2>&1 || { tail -30 $(NETLIST_BUILD)/prims_fault.log; exit 1; }
	@if $(NETLIST_BUILD)/prims_fault/obj/Vtb_primitives > $(NETLIST_BUILD)/prims_fault/run.log 2>&1; then \
	    echo "netlist-prims-fault: flipped product bit MISSED"; exit 1; \
	elif grep -q "tb_primitives: mult [0-9]* checks, [1-9][0-9]* failed" $(NETLIST_BUILD)/prims_fault/run.log; then \
	    echo "netlist-prims-fault: flipped product bit caught"; \
	else echo "netlist-prims-fault: the fault run failed for another reason"; tail -5 $(NETLIST_BUILD)/prims_fault/run.log; exit 1; fi
