# FFT unit: lint, twiddle check, smoke tests and out-of-context timing

FFT_BUILD := $(BUILD)/fft
FFT_RTL := $(wildcard rtl/fft/*.v)

.PHONY: fft-lint fft-twiddle-check fft-smoke fft-top-smoke fft-smoke-fault fft-abort-smoke fft-abort-smoke-fault fft-ooc
test: fft-lint fft-smoke fft-top-smoke fft-smoke-fault fft-abort-smoke fft-abort-smoke-fault

fft-lint:
	@echo "fft: verilator lint"
	verilator --lint-only -Wall -Irtl/fft $(FFT_RTL) --top-module fft_top

fft-twiddle-check:
	@echo "fft: checking the committed twiddle ROMs against their generator"
	@mkdir -p $(FFT_BUILD)/twiddle
	python3 rtl/fft/gen_twiddle.py $(FFT_BUILD)/twiddle
	for pair in 0 1 2; do cmp rtl/fft/fft_rom$$pair.v $(FFT_BUILD)/twiddle/fft_rom$$pair.v || exit 1; done
	@echo "fft: twiddle ROMs match"

fft-smoke: fft-twiddle-check
	python3 tests/fft_smoke/run_smoke.py $(FFT_BUILD)/smoke rtl/fft

fft-top-smoke:
	FFT_SMOKE_CHANNELS=3 python3 tests/fft_smoke/run_top.py $(FFT_BUILD)/top rtl/fft

fft-abort-smoke:
	python3 tests/fft_smoke/run_events.py $(FFT_BUILD)/events rtl/fft

# Plant a unit that ignores its ports going down and require the abort smoke test to catch it
fft-abort-smoke-fault:
	@rm -rf $(FFT_BUILD)/events-fault && mkdir -p $(FFT_BUILD)/events-fault/rtl
	cp rtl/fft/*.v $(FFT_BUILD)/events-fault/rtl/
	sed -i "s/wire local_reset = rst | ports_down;/wire local_reset = rst;/" $(FFT_BUILD)/events-fault/rtl/fft_top.v
	@! cmp -s rtl/fft/fft_top.v $(FFT_BUILD)/events-fault/rtl/fft_top.v || { echo "fft: fault was not planted"; exit 1; }
	@if python3 tests/fft_smoke/run_events.py $(FFT_BUILD)/events-fault/run $(FFT_BUILD)/events-fault/rtl > $(FFT_BUILD)/events-fault/run.log; then \
		echo "fft: planted port-down fault was not caught"; exit 1; \
	elif ! grep -q "^FAIL case row-down" $(FFT_BUILD)/events-fault/run.log; then \
		echo "fft: the port-down case did not run on the planted fault"; tail -5 $(FFT_BUILD)/events-fault/run.log; exit 1; \
	else \
		echo "fft: planted port-down fault caught"; tail -1 $(FFT_BUILD)/events-fault/run.log; \
	fi

# Plant a wrong twiddle in a copy of the ROM and require the smoke test to catch it
fft-smoke-fault:
	@rm -rf $(FFT_BUILD)/fault && mkdir -p $(FFT_BUILD)/fault/rtl
	cp rtl/fft/*.v $(FFT_BUILD)/fault/rtl/
	sed -i "s/8'd5: data <= 36'h[0-9a-f]*;/8'd5: data <= 36'h000010000;/" $(FFT_BUILD)/fault/rtl/fft_rom0.v
	@! cmp -s rtl/fft/fft_rom0.v $(FFT_BUILD)/fault/rtl/fft_rom0.v || { echo "fft: fault was not planted"; exit 1; }
	@if python3 tests/fft_smoke/run_smoke.py $(FFT_BUILD)/fault/smoke $(FFT_BUILD)/fault/rtl > $(FFT_BUILD)/fault/smoke.log; then \
		echo "fft: planted fault was not caught"; exit 1; \
	else \
		echo "fft: planted fault caught"; tail -1 $(FFT_BUILD)/fault/smoke.log; \
	fi

# Time the transform, the unit, and the unit behind the gridder readout on each seed. Seed 3 is left
# out because the static placer stalls on it for fft_top and fft_band.
FFT_SEEDS ?= 1 2 4
fft-ooc:
	SEEDS="$(FFT_SEEDS)" scripts/ooc/fft_ooc.sh fft256 $(FFT_BUILD)/ooc
	SEEDS="$(FFT_SEEDS)" scripts/ooc/fft_ooc.sh fft_top $(FFT_BUILD)/ooc
	SEEDS="$(FFT_SEEDS)" scripts/ooc/fft_ooc.sh fft_band $(FFT_BUILD)/ooc
