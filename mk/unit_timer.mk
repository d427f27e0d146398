# Microsecond timer unit test

TIMER_BUILD := $(BUILD)/unit/us_timer
TIMER_RTL := rtl/common/us_timer.v rtl/common/sync_bit.v rtl/common/reset_sync.v
TIMER_TB := tests/unit/us_timer/tb_us_timer.v

# Core clock half periods in ps and start phases: 83.33 MHz and 75 MHz, each at two phases
TIMER_CLOCKS := 6000:1300 6000:9100 6667:700 6667:12100

.PHONY: unit-us-timer unit-us-timer-fault
test: unit-us-timer

unit-us-timer: $(TIMER_RTL) $(TIMER_TB)
	@mkdir -p $(TIMER_BUILD)
	@failed=0; \
	for clock in $(TIMER_CLOCKS); do \
	  half=$${clock%%:*}; phase=$${clock##*:}; log=$(TIMER_BUILD)/run_$${half}_$${phase}.log; \
	  iverilog -g2012 -s tb_us_timer -P tb_us_timer.CORE_HALF_PS=$$half -P tb_us_timer.CORE_PHASE_PS=$$phase \
	      -o $(TIMER_BUILD)/tb_$$half.vvp $(TIMER_TB) $(TIMER_RTL) && vvp -n $(TIMER_BUILD)/tb_$$half.vvp > $$log 2>&1; \
	  if grep -q "^PASS" $$log && ! grep -q "^FAIL" $$log; then echo "unit-us-timer: core_clk half period $$half ps, phase $$phase ps: $$(grep '^tb_us_timer: [0-9]* toggles' $$log)"; \
	  else echo "unit-us-timer: core_clk half period $$half ps, phase $$phase ps FAILED, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
	$(MAKE) --no-print-directory unit-us-timer-fault

# A copy that crosses a one-cycle pulse in place of the level must fail at both core clocks
unit-us-timer-fault: $(TIMER_RTL) $(TIMER_TB) tests/unit/us_timer/plant_pulse.py
	@mkdir -p $(TIMER_BUILD)
	python3 tests/unit/us_timer/plant_pulse.py rtl/common/us_timer.v $(TIMER_BUILD)/us_timer_pulse.v
	@missed=0; \
	for half in 6000 6667; do \
	  log=$(TIMER_BUILD)/fault_$$half.log; \
	  iverilog -g2012 -s tb_us_timer -P tb_us_timer.CORE_HALF_PS=$$half -o $(TIMER_BUILD)/fault_$$half.vvp \
	      $(TIMER_TB) $(TIMER_BUILD)/us_timer_pulse.v rtl/common/sync_bit.v rtl/common/reset_sync.v > $$log 2>&1 || { cat $$log; exit 1; }; \
	  vvp -n $(TIMER_BUILD)/fault_$$half.vvp >> $$log 2>&1; \
	  if grep -q "^FAIL .* checks" $$log; then echo "unit-us-timer-fault: pulse caught at half period $$half ps: $$(grep '^tb_us_timer: [0-9]* toggles' $$log)"; \
	  else echo "unit-us-timer-fault: pulse MISSED at half period $$half ps, see $$log"; missed=$$((missed + 1)); fi; \
	done; \
	test $$missed -eq 0
