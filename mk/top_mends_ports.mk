# Top-level cases of the reset, flash, receive error and op code rules, and the FIFO unit tests

test: top-sim-reset-cut-dump top-sim-board-cut-dump top-sim-flash-reset top-sim-flash-board-reset \
      top-sim-clock-stop top-sim-receive-error top-sim-table-opcodes unit-sync-fifo \
      unit-async-fifo unit-async-fifo-fault

# Write a case again when its generator options here change
TOP_PORTS_CASES := reset_cut_dump board_cut_dump flash_reset flash_board_reset clock_stop receive_error table_opcodes
$(foreach case,$(TOP_PORTS_CASES),$(TOP_BUILD)/case_$(case)/expected/meta.txt): mk/top_mends_ports.mk

.PHONY: top-sim-ports top-sim-reset-cut-dump top-sim-board-cut-dump top-sim-flash-reset top-sim-flash-board-reset \
        top-sim-clock-stop top-sim-receive-error top-sim-table-opcodes unit-sync-fifo \
        unit-async-fifo unit-async-fifo-fault
top-sim-ports: top-sim-reset-cut-dump top-sim-board-cut-dump top-sim-flash-reset top-sim-flash-board-reset \
               top-sim-clock-stop top-sim-receive-error top-sim-table-opcodes

# A sys_clk reset or a board reset between packet 0 and packets 1 and 2 of a three-packet dump.
# The late packets count in PACKETS_DROPPED and start no dump, dump 1 gets only its reason-4
# frame, and dump 2 images.
TOP_GEN_reset_cut_dump := --case mixed_points --antennas 6 --dumps 2
TOP_GEN_board_cut_dump := --case mixed_points --antennas 6 --dumps 2

top-sim-reset-cut-dump: $(TOP_SIM_BIN) $(TOP_BUILD)/case_reset_cut_dump/expected/meta.txt
	$(call TOP_SIM_CASE,reset_cut_dump) --dump-gap-us 200 --until-ms 4.5 --max-ms 10

top-sim-board-cut-dump: $(TOP_SIM_BIN) $(TOP_BUILD)/case_board_cut_dump/expected/meta.txt
	$(call TOP_SIM_CASE,board_cut_dump) --dump-gap-us 200 --until-ms 4.5 --max-ms 10

# A reset during a 200 us sector erase. STATUS bit 4 must read 1 and every flash access must be
# answered busy until the flash reports the erase done, and the flash model fails any command other
# than READ STATUS that reaches it while it erases.
TOP_GEN_flash_reset := $(TOP_GEN_SHORT) --dumps 0
TOP_GEN_flash_board_reset := $(TOP_GEN_SHORT) --dumps 0

top-sim-flash-reset: $(TOP_SIM_BIN) $(TOP_BUILD)/case_flash_reset/expected/meta.txt
	$(call TOP_SIM_CASE,flash_reset) --max-ms 10

top-sim-flash-board-reset: $(TOP_SIM_BIN) $(TOP_BUILD)/case_flash_board_reset/expected/meta.txt
	$(call TOP_SIM_CASE,flash_board_reset) --max-ms 10

# Correlator receive clock stopped inside a packet while RXC is high and while it is low. Every cut
# frame counts in FCS_ERRORS and none in PACKETS_DROPPED.
TOP_GEN_clock_stop := $(TOP_GEN_SHORT) --dumps 4 --lose 0:2 --lose 0:3 --lose 0:4 --lose 0:5 \
    --lose 1:2 --lose 1:3 --lose 1:4 --lose 1:5 --lose 2:2 --lose 2:3 --lose 2:4 --lose 2:5

top-sim-clock-stop: $(TOP_SIM_BIN) $(TOP_BUILD)/case_clock_stop/expected/meta.txt
	$(call TOP_SIM_CASE,clock_stop) --until-ms 3.5 --max-ms 10

# Frames with RX_ER on one byte: with a bad FCS in FCS_ERRORS, with a good FCS in PACKETS_DROPPED
TOP_GEN_receive_error := $(TOP_GEN_SHORT) --dumps 1

top-sim-receive-error: $(TOP_SIM_BIN) $(TOP_BUILD)/case_receive_error/expected/meta.txt
	$(call TOP_SIM_CASE,receive_error) --until-ms 1.2 --max-ms 10

# Op codes 2 and 3 at the first and last table addresses and at a register, all answered bad address
TOP_GEN_table_opcodes := $(TOP_GEN_SHORT) --dumps 0

top-sim-table-opcodes: $(TOP_SIM_BIN) $(TOP_BUILD)/case_table_opcodes/expected/meta.txt
	$(call TOP_SIM_CASE,table_opcodes) --max-ms 5

# sync_fifo of 4 words in Icarus: reset with a write waiting, fall-through, full and order
SYNC_FIFO_BUILD := $(BUILD)/unit/sync_fifo

unit-sync-fifo: rtl/common/sync_fifo.v tests/unit/common/tb_sync_fifo.v
	@mkdir -p $(SYNC_FIFO_BUILD)
	iverilog -g2012 -s tb_sync_fifo -o $(SYNC_FIFO_BUILD)/tb.vvp tests/unit/common/tb_sync_fifo.v rtl/common/sync_fifo.v
	vvp -n $(SYNC_FIFO_BUILD)/tb.vvp | tee $(SYNC_FIFO_BUILD)/sim.log
	@grep -q "^PASS" $(SYNC_FIFO_BUILD)/sim.log && ! grep -q "^FAIL" $(SYNC_FIFO_BUILD)/sim.log

# async_fifo in Icarus, with each option at the depth the ingest gives it and the default options
ASYNC_FIFO_BUILD := $(BUILD)/unit/async_fifo
ASYNC_FIFO_TB    := tests/unit/common/tb_async_fifo.v
ASYNC_FIFO_SYNC  := rtl/common/reset_sync.v rtl/common/sync_bit.v

unit-async-fifo: rtl/common/async_fifo.v $(ASYNC_FIFO_TB) $(ASYNC_FIFO_SYNC)
	@mkdir -p $(ASYNC_FIFO_BUILD)
	iverilog -g2012 -s tb_async_fifo -o $(ASYNC_FIFO_BUILD)/tb.vvp $(ASYNC_FIFO_TB) rtl/common/async_fifo.v $(ASYNC_FIFO_SYNC)
	set -o pipefail; vvp -n $(ASYNC_FIFO_BUILD)/tb.vvp | tee $(ASYNC_FIFO_BUILD)/sim.log
	@grep -q "^async_fifo: [1-9][0-9]* passed, 0 failed$$" $(ASYNC_FIFO_BUILD)/sim.log

# Plant a level threshold one entry late and require the testbench to fail on it
unit-async-fifo-fault: $(ASYNC_FIFO_TB) $(ASYNC_FIFO_SYNC)
	@mkdir -p $(ASYNC_FIFO_BUILD)/fault
	sed 's/(&level\[DEPTH_LOG2-1:1\])/(\&level[DEPTH_LOG2-1:0])/' rtl/common/async_fifo.v > $(ASYNC_FIFO_BUILD)/fault/async_fifo.v
	@! cmp -s rtl/common/async_fifo.v $(ASYNC_FIFO_BUILD)/fault/async_fifo.v || { echo "async_fifo: fault was not planted"; exit 1; }
	iverilog -g2012 -s tb_async_fifo -o $(ASYNC_FIFO_BUILD)/fault/tb.vvp $(ASYNC_FIFO_TB) $(ASYNC_FIFO_BUILD)/fault/async_fifo.v $(ASYNC_FIFO_SYNC)
	@if vvp -n $(ASYNC_FIFO_BUILD)/fault/tb.vvp > $(ASYNC_FIFO_BUILD)/fault/sim.log 2>&1; then \
		echo "async_fifo: planted fault was not caught"; exit 1; \
	elif ! grep -q "^async_fifo: [0-9]* passed, [1-9][0-9]* failed$$" $(ASYNC_FIFO_BUILD)/fault/sim.log; then \
		echo "async_fifo: fault run ended without its result line"; exit 1; \
	else \
		echo "async_fifo: planted fault caught"; grep -m 4 "^FAIL" $(ASYNC_FIFO_BUILD)/fault/sim.log; \
		grep "^async_fifo:" $(ASYNC_FIFO_BUILD)/fault/sim.log; \
	fi
