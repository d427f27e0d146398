# Release checks, outside CI

# Run this as make -j8 release or wider. The checks are independent after the prepare step, and
# the two sixteen-dump runs take the longest.

REL_BUILD := $(BUILD)/release
REL_LOGS := $(REL_BUILD)/logs
REL_SEEDS := 1 2 3 4
REL_FULL_DUMPS := 16
REL_BITSTREAM := $(BUILD)/pnr/seed1/castle_img.bit
REL_FLASH_IMAGE := $(ETH_FLASH_IMAGE)

REL_CHECKS := checkout prepare top-sim-full top-sim-full-264 $(addprefix pnr-seed,$(REL_SEEDS)) top-sim-worst \
              top-sim-worst-264 top-sim-modes coverage model model-accuracy netlist-smoke fourstate flash-image \
              faults-full doc-check

.PHONY: release release-summary release-flash-fault $(addprefix release-,$(REL_CHECKS))

# Run one check through its own make, keep its log and record exit status and seconds.
# The recipe never fails, so make -j goes on with the other checks.
define release_run
	@mkdir -p $(REL_LOGS)
	@echo "release: $(1) started"
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory $(2); } > $(REL_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(REL_BUILD)/$(1).status; \
	if [ $$status -eq 0 ]; then echo "release: $(1) passed in $$seconds s"; \
	else echo "release: $(1) FAILED in $$seconds s, see $(REL_LOGS)/$(1).log"; fi
endef

release: $(addprefix release-,$(REL_CHECKS))
	@$(MAKE) --no-print-directory release-summary

# Refuse a tree with local changes, because the figures must belong to one commit
release-checkout:
	@mkdir -p $(REL_LOGS)
	@rm -f $(REL_BUILD)/*.status
	@start=$$(date +%s); \
	{ commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain --untracked-files=normal) \
	  && echo "commit $$commit" && test -z "$$changes"; } > $(REL_LOGS)/checkout.log 2>&1; status=$$?; \
	[ -n "$$changes" ] && echo "$$changes" >> $(REL_LOGS)/checkout.log; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(REL_BUILD)/checkout.status; \
	if [ $$status -eq 0 ]; then echo "release: checkout clean at $$commit"; \
	else echo "release: checkout FAILED, not a clean git checkout, see $(REL_LOGS)/checkout.log"; fi

# Build the binaries, netlist and cases that several checks share, so that they do not race for
# them. The sixteen-dump case is made by its own check.
release-prepare: release-checkout
	$(call release_run,prepare,$(TOP_SIM_BIN) $(COV_BIN) $(TOP_JSON) $(BUILD)/top/case_short/expected/meta.txt \
	    $(BUILD)/top/case_worst/expected/meta.txt)

# Start the sixteen dumps of each station first, they take about three hours
release-top-sim-full: release-prepare
	$(call release_run,top-sim-full,top-sim-full TOP_FULL_DUMPS=$(REL_FULL_DUMPS))

release-top-sim-full-264: release-prepare
	$(call release_run,top-sim-full-264,top-sim-full TOP_FULL_DUMPS=$(REL_FULL_DUMPS) TOP_FULL_ANTENNAS=264)

release-top-sim-worst: release-prepare
	$(call release_run,top-sim-worst,top-sim-worst)

release-top-sim-worst-264: release-prepare
	$(call release_run,top-sim-worst-264,top-sim-worst-264)

release-top-sim-modes: release-prepare
	$(call release_run,top-sim-modes,top-sim-modes)

$(addprefix release-pnr-seed,$(REL_SEEDS)): release-pnr-seed%: release-prepare
	$(call release_run,pnr-seed$*,pnr SEED=$* && $(MAKE) --no-print-directory crossings-fault PNR_BUILD=$(BUILD)/pnr/seed$*)

release-model: release-checkout
	$(call release_run,model,model)

release-model-accuracy: release-checkout
	$(call release_run,model-accuracy,model-accuracy)

# Merge the cases of make test with the full-size layouts on the counting build. The report is
# written even when a case fails, and the check then fails as well.
release-coverage: release-prepare
	$(call release_run,coverage,-k coverage-runs coverage-full; runs=$$?; \
	    $(MAKE) --no-print-directory coverage-report && $(MAKE) --no-print-directory coverage-fault && test $$runs -eq 0)

release-netlist-smoke: release-prepare
	$(call release_run,netlist-smoke,netlist-smoke)

release-fourstate: release-prepare
	$(call release_run,fourstate,fourstate-full fourstate-fault)

# Flash image of the committed seed, then a wrong layout that the check must refuse. The wrong
# image is built like the right one, with the spare copy that ecpmulti needs beside --golden.
release-flash-image: release-pnr-seed1
	$(call release_run,flash-image,eth-flash-image BITSTREAM=$(REL_BITSTREAM) && $(MAKE) --no-print-directory release-flash-fault)

release-flash-fault:
	@mkdir -p $(REL_BUILD)
	ecpmulti --flashsize 128 --input $(REL_BITSTREAM) --input $(REL_BITSTREAM) --address 0x800000 \
	    --golden $(REL_BITSTREAM) --goldenaddr 0x300000 \
	    --output $(REL_BUILD)/flash_wrong_golden.bin
	@if python3 scripts/ooc/eth_flash_image_check.py $(REL_BUILD)/flash_wrong_golden.bin rtl/eth/flash_ctrl.v 0x300000 \
	    > $(REL_BUILD)/flash_wrong_golden.log; then \
	    echo "release-flash-fault: golden image at 0x300000 MISSED"; exit 1; \
	else echo "release-flash-fault: golden image at 0x300000 caught"; grep FAIL $(REL_BUILD)/flash_wrong_golden.log; fi

release-faults-full: release-prepare
	$(call release_run,faults-full,faults-full)

release-doc-check: release-checkout
	$(call release_run,doc-check,doc-check)

# Print one line per check with the place of its result. The place and route passes when the
# committed seed 1 and at least one other seed meet every clock, and all four are listed.
REL_RESULT_checkout = $(REL_LOGS)/checkout.log
REL_RESULT_prepare = $(BUILD)/top/synth_stat.txt
REL_RESULT_model = $(BUILD)/murphi
REL_RESULT_model-accuracy = $(BUILD)/model/accuracy_table.md
REL_RESULT_top-sim-full = $(REL_LOGS)/top-sim-full.log
REL_RESULT_top-sim-full-264 = $(REL_LOGS)/top-sim-full-264.log
REL_RESULT_top-sim-worst = $(REL_LOGS)/top-sim-worst.log
REL_RESULT_top-sim-worst-264 = $(REL_LOGS)/top-sim-worst-264.log
REL_RESULT_top-sim-modes = $(REL_LOGS)/top-sim-modes.log
REL_RESULT_coverage = $(COV_BUILD)/coverage.md
REL_RESULT_netlist-smoke = $(REL_LOGS)/netlist-smoke.log
REL_RESULT_fourstate = $(BUILD)/fourstate/fourstate_full.log
REL_RESULT_flash-image = $(REL_FLASH_IMAGE)
REL_RESULT_faults-full = $(REL_LOGS)/faults-full.log
REL_RESULT_doc-check = $(REL_LOGS)/doc-check.log
$(foreach seed,$(REL_SEEDS),$(eval REL_RESULT_pnr-seed$(seed) = $(BUILD)/pnr/seed$(seed)/summary.md))
REL_CLOSE := )

release-summary:
	@failed=0; pnr_others=0; \
	echo; echo "release summary for commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	printf "%-18s %-8s %8s  %s\n" check result seconds where; \
	for check in $(REL_CHECKS); do \
	  if [ -f $(REL_BUILD)/$$check.status ]; then read status seconds < $(REL_BUILD)/$$check.status; \
	  else status=missing; seconds=-; fi; \
	  case $$status in 0) result=pass ;; missing) result=not-run ;; *) result=FAIL ;; esac; \
	  case $$check in \
	    pnr-seed1) [ $$result = pass ] || failed=$$((failed + 1)) ;; \
	    pnr-seed*) [ $$result = pass ] && pnr_others=$$((pnr_others + 1)) ;; \
	    *) [ $$result = pass ] || failed=$$((failed + 1)) ;; \
	  esac; \
	  case $$check in $(foreach check,$(REL_CHECKS),$(check)$(REL_CLOSE) where="$(REL_RESULT_$(check))" ;;) esac; \
	  printf "%-18s %-8s %8s  %s\n" $$check $$result $$seconds "$$where"; \
	done; \
	if [ $$pnr_others -eq 0 ]; then echo "release: no seed other than 1 met every clock"; failed=$$((failed + 1)); fi; \
	echo "release: logs in $(REL_LOGS)"; \
	if [ $$failed -eq 0 ]; then echo "release: every check passed"; else echo "release: $$failed checks FAILED or did not run"; fi; \
	test $$failed -eq 0
