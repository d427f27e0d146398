# Fixed-point model checks
MODEL_BUILD := $(BUILD)/model
MODEL_FAULTS := tables:tables fft:fft packet:packet r9:r9 r1:r1 saturation:saturation scaling:scaling registers:testbench_files \
    header:packet mask_words:testbench_files

.PHONY: model-check model-faults model-tables model-accuracy model-gen-full
test: model-check model-tables

model-check: model-faults
	MODEL_BUILD=$(MODEL_BUILD) python3 tests/model/run_checks.py

# Every check must fail with its planted fault.
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; for pair in $(MODEL_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair##*:}; \
	  echo "planting $$fault into check $$check"; \
	  if MODEL_BUILD=$(MODEL_BUILD) python3 tests/model/run_checks.py --plant $$fault --only $$check > $(MODEL_BUILD)/fault_$$fault.log 2>&1; then \
	    echo "  check $$check MISSED planted fault $$fault"; failed=$$((failed + 1)); \
	  else echo "  check $$check caught planted fault $$fault"; fi; \
	done; \
	echo "$$(( $(words $(MODEL_FAULTS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

model-tables:
	python3 -m model.kernel --check

model-accuracy:
	@mkdir -p $(MODEL_BUILD)
	python3 -m model.accuracy --jobs 2 --antennas 256 264 --table $(MODEL_BUILD)/accuracy_table.md

# Every layout must fit the accumulators at full scale, which a 3-bit s_c cannot do
.PHONY: model-headroom
test: model-headroom
model-headroom:
	@mkdir -p $(MODEL_BUILD)
	@if python3 -m model.headroom --shift-bits 3 --channels 0 --antennas 256 > $(MODEL_BUILD)/headroom_fault.log 2>&1; then \
	  echo "headroom: 3-bit s_c MISSED"; exit 1; \
	else echo "headroom: 3-bit s_c caught"; fi
	python3 -m model.headroom

# Sixteen full dumps for the long top-level run, outside CI
MODEL_FULL_ANTENNAS ?= 256
model-gen-full:
	python3 -m model.gen --case mixed_points --dumps 16 --antennas $(MODEL_FULL_ANTENNAS) \
	    --out $(MODEL_BUILD)/full16_$(MODEL_FULL_ANTENNAS)

# The top-level short case must scale bands whose peak is away from the first row
.PHONY: model-band-peaks
test: model-band-peaks
model-band-peaks:
	@mkdir -p $(MODEL_BUILD)
	python3 tests/model/band_peaks.py
	@if python3 tests/model/band_peaks.py --first-row > $(MODEL_BUILD)/band_peaks_fault.log 2>&1; then \
	  echo "band peaks: inverted requirement MISSED"; exit 1; \
	else echo "band peaks: inverted requirement caught"; fi
