# Ingest unit: lint, smoke test and out-of-context timing

INGEST_RTL := $(wildcard rtl/ingest/*.v)
INGEST_COMMON := rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/async_fifo.v rtl/common/handshake.v
INGEST_BUILD := $(BUILD)/ingest

.PHONY: ingest-lint ingest-smoke ingest-smoke-fault ingest-ooc
test: ingest-lint ingest-smoke ingest-smoke-fault

ingest-lint:
	@echo "ingest: verilator lint"
	verilator --lint-only -Wall rtl/ingest/ingest_lint.vlt --top-module ingest_top $(INGEST_COMMON) $(INGEST_RTL)

ingest-smoke:
	@mkdir -p $(INGEST_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $(INGEST_BUILD)/tb_ingest.vvp tests/ingest_smoke/tb_ingest.v $(INGEST_RTL) $(INGEST_COMMON)
	scripts/ooc/ingest_run_smoke.sh $(INGEST_BUILD)/tb_ingest.vvp

# Plant a rounding fault in a copy of the datapath and require the smoke test to catch it
ingest-smoke-fault:
	@mkdir -p $(INGEST_BUILD)/fault
	sed 's/(s6_sum_re + 36.sd32768) >>> 16/(s6_sum_re + 36'"'"'sd32767) >>> 16/' rtl/ingest/ingest_datapath.v > $(INGEST_BUILD)/fault/ingest_datapath.v
	@! cmp -s rtl/ingest/ingest_datapath.v $(INGEST_BUILD)/fault/ingest_datapath.v || { echo "ingest: fault was not planted"; exit 1; }
	iverilog -g2012 -o $(INGEST_BUILD)/fault/tb_ingest.vvp tests/ingest_smoke/tb_ingest.v $(INGEST_BUILD)/fault/ingest_datapath.v $(filter-out rtl/ingest/ingest_datapath.v,$(INGEST_RTL)) $(INGEST_COMMON)
	@if scripts/ooc/ingest_run_smoke.sh $(INGEST_BUILD)/fault/tb_ingest.vvp > $(INGEST_BUILD)/fault/smoke.log; then \
		echo "ingest: planted fault was not caught"; exit 1; \
	else \
		echo "ingest: planted fault caught"; grep "passed" $(INGEST_BUILD)/fault/smoke.log; \
	fi

ingest-ooc:
	@mkdir -p $(INGEST_BUILD)/ooc
	scripts/ooc/ingest_ooc.sh $(INGEST_BUILD)/ooc

# The core reset must reach every register through at most two LUT levels. A copy of the tables
# that gates the snapshot load with the reset must fail the check.
.PHONY: ingest-reset-check
test: ingest-reset-check

ingest-reset-check:
	@mkdir -p $(INGEST_BUILD)/reset/fault
	@echo "ingest: synthesizing for the reset check"
	yosys -q -l $(INGEST_BUILD)/reset/yosys.log -p "read_verilog $(INGEST_COMMON) $(INGEST_RTL) scripts/ooc/ingest_ooc_top.v" \
	    -p "synth_ecp5 -top ingest_ooc_top -nowidelut -json $(INGEST_BUILD)/reset/ingest.json"
	python3 scripts/ooc/ingest_reset_check.py $(INGEST_BUILD)/reset/ingest.json core_rst_q
	sed 's/^        if (start_pop)$$/        if (start_pop \& ~rst)/' rtl/ingest/ingest_tables.v > $(INGEST_BUILD)/reset/fault/ingest_tables.v
	@! cmp -s rtl/ingest/ingest_tables.v $(INGEST_BUILD)/reset/fault/ingest_tables.v || { echo "ingest: reset fault was not planted"; exit 1; }
	@echo "ingest: synthesizing the planted reset fault"
	yosys -q -l $(INGEST_BUILD)/reset/fault/yosys.log \
	    -p "read_verilog $(INGEST_COMMON) $(filter-out rtl/ingest/ingest_tables.v,$(INGEST_RTL)) $(INGEST_BUILD)/reset/fault/ingest_tables.v scripts/ooc/ingest_ooc_top.v" \
	    -p "synth_ecp5 -top ingest_ooc_top -nowidelut -json $(INGEST_BUILD)/reset/fault/ingest.json"
	@if python3 scripts/ooc/ingest_reset_check.py $(INGEST_BUILD)/reset/fault/ingest.json core_rst_q > $(INGEST_BUILD)/reset/fault/check.log; then \
		echo "ingest: planted reset fault MISSED"; exit 1; \
	else \
		echo "ingest: planted reset fault caught"; tail -n 3 $(INGEST_BUILD)/reset/fault/check.log; \
	fi

# Bins that fill in step at line rate, against port 0 at its worst-case share. The corrupt variant
# flips one expected record and passes only when the testbench reports that record.
.PHONY: ingest-rate ingest-rate-corrupt
test: ingest-rate

ingest-rate:
	@mkdir -p $(INGEST_BUILD)/rate
	@echo "ingest: rate vectors"
	PYTHONPATH=tests/unit python3 tests/unit/ingest/rate.py --out $(INGEST_BUILD)/rate
	iverilog -g2012 -Wno-timescale -s tb_ingest_rate -o $(INGEST_BUILD)/rate/tb.vvp tests/unit/ingest/tb_ingest_rate.v $(INGEST_RTL) $(INGEST_COMMON)
	@echo "ingest: rate simulation"
	cd $(INGEST_BUILD)/rate && timeout 600 vvp -n tb.vvp +dump_gap=5000 | tee sim.log
	@grep -q "^PASS ingest rate" $(INGEST_BUILD)/rate/sim.log || { echo "ingest: rate test FAILED"; exit 1; }

# The same dumps with no idle link between them
.PHONY: ingest-rate-back-to-back
test: ingest-rate-back-to-back

ingest-rate-back-to-back:
	@mkdir -p $(INGEST_BUILD)/rate-back
	@echo "ingest: back-to-back rate vectors"
	PYTHONPATH=tests/unit python3 tests/unit/ingest/rate.py --out $(INGEST_BUILD)/rate-back
	@echo "ingest: back-to-back rate simulation"
	iverilog -g2012 -Wno-timescale -s tb_ingest_rate -o $(INGEST_BUILD)/rate-back/tb.vvp tests/unit/ingest/tb_ingest_rate.v $(INGEST_RTL) $(INGEST_COMMON)
	cd $(INGEST_BUILD)/rate-back && timeout 600 vvp -n tb.vvp | tee sim.log
	@grep -q "^PASS ingest rate" $(INGEST_BUILD)/rate-back/sim.log || { echo "ingest: rate test FAILED"; exit 1; }

ingest-rate-corrupt:
	@mkdir -p $(INGEST_BUILD)/rate-corrupt
	PYTHONPATH=tests/unit python3 tests/unit/ingest/rate.py --out $(INGEST_BUILD)/rate-corrupt --corrupt
	iverilog -g2012 -Wno-timescale -s tb_ingest_rate -o $(INGEST_BUILD)/rate-corrupt/tb.vvp tests/unit/ingest/tb_ingest_rate.v $(INGEST_RTL) $(INGEST_COMMON)
	cd $(INGEST_BUILD)/rate-corrupt && timeout 600 vvp -n tb.vvp > sim.log
	@if grep -qF "$$(cat $(INGEST_BUILD)/rate-corrupt/corrupted.txt)" $(INGEST_BUILD)/rate-corrupt/sim.log && \
	    grep -q "^FAIL ingest rate" $(INGEST_BUILD)/rate-corrupt/sim.log; then \
		echo "ingest: corrupted record reported ($$(cat $(INGEST_BUILD)/rate-corrupt/corrupted.txt))"; \
	else \
		echo "ingest: corrupted record NOT reported"; exit 1; \
	fi

# Binner with a burst queue of four entries. The full-queue stall must lose no record, and a port
# reset must discard every queued burst with the dump it belongs to. Two copies must fail: one that
# keeps the head burst across a port reset, and one that pushes into a full queue.
BINNER_QUEUE_BUILD := $(INGEST_BUILD)/binner_queue
BINNER_QUEUE_TB := tests/ingest_smoke/tb_binner_queue.v

.PHONY: binner-queue binner-queue-fault
test: binner-queue binner-queue-fault

binner-queue:
	@mkdir -p $(BINNER_QUEUE_BUILD)
	iverilog -g2012 -Wno-timescale -o $(BINNER_QUEUE_BUILD)/tb.vvp $(BINNER_QUEUE_TB) rtl/ingest/ingest_binner.v rtl/ingest/ingest_ram.v
	scripts/ooc/ingest_run_smoke.sh $(BINNER_QUEUE_BUILD)/tb.vvp

binner-queue-fault:
	@mkdir -p $(BINNER_QUEUE_BUILD)/keep_head $(BINNER_QUEUE_BUILD)/push_full
	sed '/if (port_lost) begin/,/end else begin/{/head_valid *<= 1.b0;/d}' rtl/ingest/ingest_binner.v \
	    > $(BINNER_QUEUE_BUILD)/keep_head/ingest_binner.v
	sed 's/^\( *wire *port_busy *= \)queue_full | ~p0_port_ready;/\1~p0_port_ready;/' rtl/ingest/ingest_binner.v \
	    > $(BINNER_QUEUE_BUILD)/push_full/ingest_binner.v
	@failed=0; \
	for fault in keep_head push_full; do \
	    dir=$(BINNER_QUEUE_BUILD)/$$fault; \
	    if cmp -s rtl/ingest/ingest_binner.v $$dir/ingest_binner.v; then \
	        echo "binner-queue-fault: $$fault was not planted"; failed=$$((failed + 1)); continue; fi; \
	    iverilog -g2012 -Wno-timescale -o $$dir/tb.vvp $(BINNER_QUEUE_TB) $$dir/ingest_binner.v rtl/ingest/ingest_ram.v || \
	        { echo "binner-queue-fault: $$fault does not build"; failed=$$((failed + 1)); continue; }; \
	    if scripts/ooc/ingest_run_smoke.sh $$dir/tb.vvp > $$dir/sim.log; then \
	        echo "binner-queue-fault: $$fault MISSED"; failed=$$((failed + 1)); \
	    else \
	        echo "binner-queue-fault: $$fault caught"; grep -m 3 "^FAIL" $$dir/sim.log; \
	    fi; \
	done; \
	test $$failed -eq 0
