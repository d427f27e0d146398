# Dump order and bin epochs at the top level

TOP_GEN_older_drop := $(TOP_GEN_SHORT) --dumps 4

.PHONY: top-sim-older-drop top-sim-epoch-fault top-sim-order-faults
test: top-sim-older-drop top-sim-epoch-fault

# The older of two binned dumps is dropped with reason 7, and the younger one is handed over
# at once and imaged. The run ends once its first image has been checked.
top-sim-older-drop: $(TOP_SIM_BIN) $(TOP_BUILD)/case_older_drop/expected/meta.txt
	$(call TOP_SIM_CASE,older_drop) --expect-drop 2:7 --until-ms 41

# Copy the tree into $(1), replace text $(2) of the binner with $(3) and build the simulation
# there. BUILD is given so that the copy never writes into the build folder of this tree.
ORDER_BINNER := rtl/ingest/ingest_binner.v
define ORDER_COPY
	@echo "$@: copying the tree to $(1) with a binner line changed"
	rm -rf $(1) && mkdir -p $(1)
	cp -r Makefile mk rtl tests model scripts constraints $(1)/
	python3 -c "import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    assert text.count(old) == 1, 'not found once: ' + old; open(path, 'w').write(text.replace(old, new))" \
	    $(1)/$(ORDER_BINNER) '$(2)' '$(3)'
	$(MAKE) --no-print-directory -C $(1) BUILD=build TOP_SIM_JOBS=3 build/top/sim/Vtb_top
endef

# A start after a dropped dump that keeps the epoch lets the next dump extend the bins of the
# dropped one. The link loss case must then fail on the first image of dump 2.
ORDER_EPOCH_COPY := $(TOP_BUILD)/order_epoch

top-sim-epoch-fault: $(TOP_BUILD)/case_link_loss/expected/meta.txt
	$(call ORDER_COPY,$(ORDER_EPOCH_COPY),epoch       <= epoch + 1'\''b1;,epoch       <= epoch;)
	cd $(ORDER_EPOCH_COPY) && build/top/sim/Vtb_top --case $(abspath $(TOP_BUILD)/case_link_loss) \
	    --script tests/cases/top/link_loss.tbs --dump-period-ms 5 --expect-drop 1:2 --max-ms 8 \
	    > $(abspath $(TOP_BUILD))/epoch_fault.log 2>&1 || true
	@if grep -q "FAIL image dump 2 channel 0: [0-9]* pixels differ" $(TOP_BUILD)/epoch_fault.log; then \
	    echo "top-sim-epoch-fault: kept epoch caught"; \
	else echo "top-sim-epoch-fault: kept epoch MISSED"; tail -5 $(TOP_BUILD)/epoch_fault.log; exit 1; fi

# The older-drop case must fail on two binners. One offers the younger of two binned regions
# first. The other keeps the older region of release 1.0 when a dump is binned while the other
# region waits, which the case misses: the younger dump is handed over as soon as the older
# one is dropped, before a third dump can be binned.
ORDER_YOUNGER_COPY := $(TOP_BUILD)/order_younger
ORDER_OLDER_COPY := $(TOP_BUILD)/order_older
ORDER_OLDER_RUN = cd $(1) && build/top/sim/Vtb_top --case $(abspath $(TOP_BUILD)/case_older_drop) \
    --script tests/cases/top/older_drop.tbs --expect-drop 2:7 --until-ms 41 > $(abspath $(TOP_BUILD))/$(2) 2>&1 || true

top-sim-order-faults: $(TOP_BUILD)/case_older_drop/expected/meta.txt
	$(call ORDER_COPY,$(ORDER_YOUNGER_COPY),wire        candidate = (region_state[older] == BINNED) ? older : ~older;,wire        candidate = (region_state[~older] == BINNED) ? ~older : older;)
	$(call ORDER_COPY,$(ORDER_OLDER_COPY),older <= fill_region ^ (region_state[~fill_region] == BINNED);,if (region_state[~fill_region] != BINNED) older <= fill_region;)
	$(call ORDER_OLDER_RUN,$(ORDER_YOUNGER_COPY),order_younger.log) & \
	$(call ORDER_OLDER_RUN,$(ORDER_OLDER_COPY),order_older.log) & wait
	@failed=0; \
	if grep -q "register read 0x000028 .* gave 0x00000000, expected 0x00000001" $(TOP_BUILD)/order_younger.log; then \
	    echo "top-sim-order-faults: younger region offered first caught"; \
	else echo "top-sim-order-faults: younger region offered first MISSED"; failed=$$((failed + 1)); fi; \
	if grep -q "^tb: FAIL" $(TOP_BUILD)/order_older.log; then \
	    echo "top-sim-order-faults: older region of release 1.0 caught"; \
	else echo "top-sim-order-faults: older region of release 1.0 MISSED"; failed=$$((failed + 1)); fi; \
	echo "top-sim-order-faults: $$((2 - failed)) caught, $$failed missed"; test $$failed -eq 0
