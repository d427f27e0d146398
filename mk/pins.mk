# Pin plan and LPF check

PINS_BUILD := $(BUILD)/pins
PINS_LPF := constraints/castle_img.lpf
LPF_CASES := $(wildcard tests/cases/lpf/*.sed)

.PHONY: pins lpf-check

test: lpf-check lpf-pnr

pins:
	python3 scripts/pin_plan.py

lpf-check:
	@mkdir -p $(PINS_BUILD)/cases
	@passed=0; failed=0; \
	echo "lpf-check: generated files up to date"; \
	python3 scripts/pin_plan.py --lpf $(PINS_BUILD)/castle_img.lpf --rst $(PINS_BUILD)/pins.rst > /dev/null \
	  && cmp -s $(PINS_BUILD)/castle_img.lpf $(PINS_LPF) && cmp -s $(PINS_BUILD)/pins.rst doc/pins.rst \
	  && { echo "  pass"; passed=$$((passed+1)); } \
	  || { echo "  FAIL: $(PINS_LPF) or doc/pins.rst differs from scripts/pin_plan.py output"; failed=$$((failed+1)); }; \
	echo "lpf-check: $(PINS_LPF) must pass"; \
	python3 scripts/check_lpf.py $(PINS_LPF) > $(PINS_BUILD)/good.log 2>&1 \
	  && { echo "  pass"; passed=$$((passed+1)); } \
	  || { cat $(PINS_BUILD)/good.log; echo "  FAIL"; failed=$$((failed+1)); }; \
	for edit in $(LPF_CASES); do \
	  name=$$(basename $$edit .sed); \
	  rule=$$(sed -n 's/^# expect: //p' $$edit); \
	  bad=$(PINS_BUILD)/cases/$$name.lpf; \
	  echo "lpf-check: $$name must fail with [$$rule]"; \
	  sed -f $$edit $(PINS_LPF) > $$bad; \
	  if [ -z "$$rule" ] || cmp -s $$bad $(PINS_LPF); then \
	    echo "  FAIL: the case has no expected rule or does not change the LPF"; failed=$$((failed+1)); continue; \
	  fi; \
	  if python3 scripts/check_lpf.py $$bad > $(PINS_BUILD)/cases/$$name.log 2>&1; then \
	    echo "  FAIL: the check passed"; failed=$$((failed+1)); \
	  elif grep -q "FAIL \[$$rule\]" $(PINS_BUILD)/cases/$$name.log; then \
	    grep -m1 "FAIL \[$$rule\]" $(PINS_BUILD)/cases/$$name.log | sed 's/^/  caught: /'; passed=$$((passed+1)); \
	  else \
	    cat $(PINS_BUILD)/cases/$$name.log; echo "  FAIL: failed for another reason"; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "lpf-check: unreadable database must fail"; \
	if python3 scripts/check_lpf.py --database $(PINS_BUILD)/no_database.json $(PINS_LPF) > $(PINS_BUILD)/cases/no_database.log 2>&1; then \
	  echo "  FAIL: the check passed"; failed=$$((failed+1)); \
	elif grep -q "FAIL \[database\]" $(PINS_BUILD)/cases/no_database.log; then \
	  echo "  caught: $$(grep -m1 'FAIL \[database\]' $(PINS_BUILD)/cases/no_database.log)"; passed=$$((passed+1)); \
	else \
	  echo "  FAIL: failed for another reason"; failed=$$((failed+1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Place and route a trial top level with every port against the LPF, so that
# nextpnr itself confirms the sites, the bank voltages and the PLL input path.
.PHONY: lpf-pnr
lpf-pnr:
	@mkdir -p $(PINS_BUILD)
	python3 scripts/pin_plan.py --stub $(PINS_BUILD)/stub.v
	yosys -q -l $(PINS_BUILD)/stub_yosys.log -p "read_verilog $(PINS_BUILD)/stub.v rtl/top/castle_pll.v; \
	    synth_ecp5 -top castle_img_top -json $(PINS_BUILD)/stub.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(PINS_BUILD)/stub.json --lpf $(PINS_LPF) \
	  --textcfg $(PINS_BUILD)/stub.config --log $(PINS_BUILD)/stub_pnr.log --quiet
	@passed=0; failed=0; \
	for pattern in "placed PLL 'u_pll.pll' at bel 'X[0-9]*/Y[0-9]*/EHXPLL_LL'" \
	    "Derived frequency constraint of 125.0 MHz for net sys_clk" \
	    "Derived frequency constraint of 125.0 MHz for net sdram_forward_clk" \
	    "constraining clock net 'core_clk' to 83.33 MHz" \
	    "Derived frequency constraint of 125.0 MHz for net tx_clk90" \
	    "constraining clock net 'corr_rgmii_rxc' to 125.00 MHz" \
	    "constraining clock net 'host_rgmii_rxc' to 125.00 MHz"; do \
	  if grep -q "$$pattern" $(PINS_BUILD)/stub_pnr.log; then echo "lpf-pnr: pass: $$pattern"; passed=$$((passed+1)); \
	  else echo "lpf-pnr: FAIL: missing \"$$pattern\""; failed=$$((failed+1)); fi; \
	done; \
	warnings=$$(grep -c "^Warning" $(PINS_BUILD)/stub_pnr.log); \
	if [ "$$warnings" -eq 0 ]; then echo "lpf-pnr: pass: no nextpnr warnings"; passed=$$((passed+1)); \
	else grep "^Warning" $(PINS_BUILD)/stub_pnr.log; echo "lpf-pnr: FAIL: $$warnings nextpnr warnings"; failed=$$((failed+1)); fi; \
	located=$$(grep -c "constrained to Bel" $(PINS_BUILD)/stub_pnr.log); \
	if [ "$$located" -eq "$$(grep -c '^LOCATE' $(PINS_LPF))" ]; then echo "lpf-pnr: pass: $$located ports on their sites"; passed=$$((passed+1)); \
	else echo "lpf-pnr: FAIL: $$located ports placed by LOCATE"; failed=$$((failed+1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
