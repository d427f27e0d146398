# Binner dump order: the seeded faults 7, 8 and 9 of the dump-buffer model, driven at the binner
# alone, each with a copy of the binner that carries the fault and must fail its case

BINNER_ORDER_BUILD := $(BUILD)/ingest/binner_order
BINNER_ORDER_TB := tests/ingest_smoke/tb_binner_order.v
BINNER_ORDER_RTL := rtl/ingest/ingest_binner.v

.PHONY: binner-order binner-order-fault-older binner-order-fault-kept binner-order-fault-wrap
test: binner-order binner-order-fault-older binner-order-fault-kept binner-order-fault-wrap

binner-order:
	@mkdir -p $(BINNER_ORDER_BUILD)
	iverilog -g2012 -Wno-timescale -o $(BINNER_ORDER_BUILD)/tb.vvp $(BINNER_ORDER_TB) $(BINNER_ORDER_RTL) rtl/ingest/ingest_ram.v
	scripts/ooc/ingest_run_smoke.sh $(BINNER_ORDER_BUILD)/tb.vvp

# Check that copy $(1) of the binner differs from the source in $(3) lines, then run case $(2)
# on it and pass only if the case reports FAIL $(4)
define BINNER_ORDER_FAULT
	@changed=$$(diff $(BINNER_ORDER_RTL) $(BINNER_ORDER_BUILD)/$(1)/ingest_binner.v | grep -c '^>'); \
	    test "$$changed" -eq $(3) || { echo "$@: fault not planted, $$changed lines changed instead of $(3)"; exit 1; }
	iverilog -g2012 -Wno-timescale -o $(BINNER_ORDER_BUILD)/$(1)/tb.vvp $(BINNER_ORDER_TB) \
	    $(BINNER_ORDER_BUILD)/$(1)/ingest_binner.v rtl/ingest/ingest_ram.v
	@echo "$@: running the $(2) case on the copy"
	@cd $(BINNER_ORDER_BUILD)/$(1) && timeout 300 vvp -n tb.vvp +case=$(2) | tee sim.log; \
	if ! grep -qE "^ingest smoke: [0-9]+ passed, [0-9]+ failed$$" sim.log; then \
	    echo "$@: no summary from the run"; exit 1; \
	elif grep -qF "FAIL $(4)" sim.log; then \
	    echo "$@: fault caught"; \
	else \
	    echo "$@: fault MISSED"; exit 1; \
	fi
endef

# Leave the older region alone when the other region is binned, as release 1.0 did
binner-order-fault-older:
	@mkdir -p $(BINNER_ORDER_BUILD)/older
	sed 's/^\( *\)older <= fill_region ^ (region_state\[~fill_region\] == BINNED);$$/\1if (region_state[~fill_region] != BINNED) older <= fill_region;/' \
	    $(BINNER_ORDER_RTL) > $(BINNER_ORDER_BUILD)/older/ingest_binner.v
	$(call BINNER_ORDER_FAULT,older,older,1,dump B offered ahead of dump C)

# Keep the caught-up flag once set, until reset
binner-order-fault-kept:
	@mkdir -p $(BINNER_ORDER_BUILD)/kept
	sed 's/^\( *caught_up\[\([01]\)\] <= \)(region_state/\1~rst \& caught_up[\2] | (region_state/' \
	    $(BINNER_ORDER_RTL) > $(BINNER_ORDER_BUILD)/kept/ingest_binner.v
	$(call BINNER_ORDER_FAULT,kept,reuse,2,no offer while the last burst waits for wdone)

# Take the caught-up flag from the wrapped 16-bit difference alone, as release 1.0 did
binner-order-fault-wrap:
	@mkdir -p $(BINNER_ORDER_BUILD)/wrap
	sed -e 's/^\( *caught_up\[[01]\] <=\) (region_state\[[01]\] == BINNED) &$$/\1/' \
	    -e 's/^\( *\)((caught_up\[[01]\] & ~mark_fresh\[[01]\]) | \(pending[01]\[15\] | (pending[01] == 16.d0)\));$$/\1\2;/' \
	    $(BINNER_ORDER_RTL) > $(BINNER_ORDER_BUILD)/wrap/ingest_binner.v
	$(call BINNER_ORDER_FAULT,wrap,wrap,4,dump F still offered after 2^15 completions)
