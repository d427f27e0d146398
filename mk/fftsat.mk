# fft_sat conditions, RTL against the model

FFTSAT_BUILD := $(BUILD)/fftsat
FFTSAT_INVERT :=

.PHONY: fftsat
test: fftsat

# Each run is a directory of vectors, and each must end with a PASS line.
fftsat:
	@command -v verilator > /dev/null || { echo "fftsat: verilator not found"; exit 1; }
	@mkdir -p $(FFTSAT_BUILD)
	@echo "fftsat: writing vectors"
	@PYTHONPATH=tests/unit python3 tests/unit/fftsat/vectors.py --out $(FFTSAT_BUILD) \
	  $(if $(FFTSAT_INVERT),--invert $(FFTSAT_INVERT))
	@echo "fftsat: compiling"
	@verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fftsat \
	  --Mdir $(FFTSAT_BUILD)/obj -o tb tests/unit/fftsat/tb_fftsat.v rtl/fft/fft*.v rtl/common/*.v \
	  > $(FFTSAT_BUILD)/compile.log 2>&1 || { tail -20 $(FFTSAT_BUILD)/compile.log; echo "fftsat: FAIL (testbench did not build)"; exit 1; }
	@failed=0; \
	for run in committed widened; do \
	  echo "fftsat: simulating the $$run correction table"; \
	  (cd $(FFTSAT_BUILD)/$$run && timeout 600 ../obj/tb > sim.log 2>&1); status=$$?; \
	  cat $(FFTSAT_BUILD)/$$run/sim.log; \
	  if [ $$status -ne 0 ] || grep -q "^FAIL" $(FFTSAT_BUILD)/$$run/sim.log \
	     || ! grep -q "^PASS" $(FFTSAT_BUILD)/$$run/sim.log; then \
	    echo "fftsat: $$run FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "fftsat: PASS" || { echo "fftsat: $$failed runs failed"; exit 1; }
