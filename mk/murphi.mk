# Murphi models, run outside CI

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_MODELS := dump_buffers lane_pipeline
MURPHI_SEEDED := dump_buffers:1 dump_buffers:2 dump_buffers:3 dump_buffers:4 dump_buffers:5 \
                 dump_buffers:6 dump_buffers:7 dump_buffers:8 dump_buffers:9 \
                 lane_pipeline:1 lane_pipeline:2
MURPHI_SECONDS := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

.PHONY: model

# A model passes only on "No error found" with exit status 0. A seeded
# variant passes only when its verifier reports an error before the limit.
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@passed=0; failed=0; \
	for case in $(MURPHI_MODELS) $(MURPHI_SEEDED); do \
	  model=$${case%%:*}; bug=$${case#*:}; [ "$$bug" = "$$case" ] && bug=0; \
	  name=$$model; [ $$bug -ne 0 ] && name=$${model}_bug$$bug; \
	  echo "model: $$name"; \
	  sed "s/^  SEEDED_BUG : 0;/  SEEDED_BUG : $$bug;/" model/murphi/$$model.m > $(MURPHI_BUILD)/$$name.m; \
	  if ! grep -q "^  SEEDED_BUG : $$bug;" $(MURPHI_BUILD)/$$name.m \
	     || ! rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$$name.c $(MURPHI_BUILD)/$$name.m \
	     || ! cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; then \
	    echo "  FAIL: does not build"; failed=$$((failed+1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E "states, .* rules fired" $(MURPHI_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "  FAIL: over $(MURPHI_SECONDS) s"; failed=$$((failed+1)); \
	  elif [ $$bug -eq 0 ] && [ $$status -eq 0 ] && grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	    echo "  pass: $$summary ($$seconds s wall)"; passed=$$((passed+1)); \
	  elif [ $$bug -ne 0 ] && [ $$status -ne 0 ] && grep -q "error(s) found" $(MURPHI_BUILD)/$$name.log; then \
	    message=$$(grep -A3 'error trace for the error' $(MURPHI_BUILD)/$$name.log | sed -n 's/^[[:space:]]\+//p' | head -1); \
	    [ -n "$$message" ] || message=$$(grep -m1 -o 'liveness property .* violated' $(MURPHI_BUILD)/$$name.log); \
	    echo "  caught: $$message"; \
	    passed=$$((passed+1)); \
	  else \
	    grep -A1 "error trace for the error" $(MURPHI_BUILD)/$$name.log | tail -1; \
	    echo "  FAIL: exit status $$status, see $(MURPHI_BUILD)/$$name.log"; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
