# Top-level cases of the drop rules, the status path and the request meetings

test: top-sim-requests-dropped top-sim-status-word top-sim-reset-leaving top-sim-board-reset top-sim-lock-loss \
      top-sim-host-meetings top-sim-status-worst top-sim-drops-faults top-sim-core-reset-leaving \
      top-sim-grid-limit-output

# Write a case again when its generator options here change
TOP_DROPS_CASES := requests_dropped status_word reset_leaving board_reset lock_loss host_meetings status_worst \
                   grid_limit_output kernel_copy commit_start core_reset_leaving
$(foreach case,$(TOP_DROPS_CASES),$(TOP_BUILD)/case_$(case)/expected/meta.txt): mk/top_drops.mk

TOP_GEN_requests_dropped := $(TOP_GEN_SHORT) --dumps 0

.PHONY: top-sim-drops top-sim-requests-dropped
top-sim-drops: top-sim-requests-dropped

# Request frames that find the host receive FIFO full, counted in REQUESTS_DROPPED
top-sim-requests-dropped: $(TOP_SIM_BIN) $(TOP_BUILD)/case_requests_dropped/expected/meta.txt
	$(call TOP_SIM_CASE,requests_dropped) --max-ms 10

# A core reset at each offset from 0 to 31 sys_clk cycles after the image output took a status
# word of the core. Each status frame is sent exactly once.
TOP_GEN_status_word := $(TOP_GEN_SHORT) --dumps 33

top-sim-drops: top-sim-status-word
.PHONY: top-sim-status-word
top-sim-status-word: $(TOP_SIM_BIN) $(TOP_BUILD)/case_status_word/expected/meta.txt
	$(call TOP_SIM_CASE,status_word) --dump-period-ms 0.5 --until-ms 19.5 --max-ms 60

# sys_clk reset while an image leaves with status frames queued behind it
TOP_GEN_reset_leaving := $(TOP_GEN_SHORT) --dumps 2 --seq-step 10

top-sim-drops: top-sim-reset-leaving
.PHONY: top-sim-reset-leaving
top-sim-reset-leaving: $(TOP_SIM_BIN) $(TOP_BUILD)/case_reset_leaving/expected/meta.txt
	$(call TOP_SIM_CASE,reset_leaving) --until-ms 41.5 --max-ms 60

# Board reset and PLL lock loss in mid-traffic, with a dump leaving and one binned
TOP_GEN_board_reset := $(TOP_GEN_SHORT) --dumps 3
TOP_GEN_lock_loss := $(TOP_GEN_SHORT) --dumps 3

top-sim-drops: top-sim-board-reset top-sim-lock-loss
.PHONY: top-sim-board-reset top-sim-lock-loss
top-sim-board-reset: $(TOP_SIM_BIN) $(TOP_BUILD)/case_board_reset/expected/meta.txt
	$(call TOP_SIM_CASE,board_reset) --dump-period-ms 5 --until-ms 14.5 --max-ms 30

top-sim-lock-loss: $(TOP_SIM_BIN) $(TOP_BUILD)/case_lock_loss/expected/meta.txt
	$(call TOP_SIM_CASE,lock_loss) --dump-period-ms 5 --until-ms 14.5 --max-ms 30

# Counter reads in their increment cycle and a PPS edge inside a pair of PPS reads
TOP_GEN_host_meetings := $(TOP_GEN_SHORT) --dumps 0

top-sim-drops: top-sim-host-meetings
.PHONY: top-sim-host-meetings
top-sim-host-meetings: $(TOP_SIM_BIN) $(TOP_BUILD)/case_host_meetings/expected/meta.txt
	$(call TOP_SIM_CASE,host_meetings) --max-ms 5

# The status path under its worst traffic, dumps dropped every 2.6 us with requests back to back
TOP_GEN_status_worst := $(TOP_GEN_SHORT) --dumps 1

top-sim-drops: top-sim-status-worst
.PHONY: top-sim-status-worst
top-sim-status-worst: $(TOP_SIM_BIN) $(TOP_BUILD)/case_status_worst/expected/meta.txt
	$(call TOP_SIM_CASE,status_worst) --until-ms 6.5 --max-ms 10

# Grid limit passing while an image of the dump waits at the image output. The image leaves whole
# and the status frame follows its last frame.
TOP_GEN_grid_limit_output := $(TOP_GEN_SHORT) --dumps 2

top-sim-drops: top-sim-grid-limit-output
.PHONY: top-sim-grid-limit-output
top-sim-grid-limit-output: $(TOP_SIM_BIN) $(TOP_BUILD)/case_grid_limit_output/expected/meta.txt
	$(call TOP_SIM_CASE,grid_limit_output) --until-ms 14 --max-ms 40

# Core reset while an image of the dump leaves. The image goes whole and the status frame after it.
TOP_GEN_core_reset_leaving := $(TOP_GEN_SHORT) --dumps 1

top-sim-drops: top-sim-core-reset-leaving
.PHONY: top-sim-core-reset-leaving
top-sim-core-reset-leaving: $(TOP_SIM_BIN) $(TOP_BUILD)/case_core_reset_leaving/expected/meta.txt
	$(call TOP_SIM_CASE,core_reset_leaving) --max-ms 20

# Each check of these cases must fail on its planted fault, and the SDRAM grant monitor must
# fail when it is told that only three urgent grants may follow each other
top-sim-drops: top-sim-drops-faults
.PHONY: top-sim-drops-faults
top-sim-drops-faults: $(TOP_SIM_BIN) $(TOP_BUILD)/case_host_meetings/expected/meta.txt $(TOP_CASE_SHORT)/expected/meta.txt
	@$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_host_meetings --script $(TOP_SCRIPTS)/drops_faults.tbs --max-ms 3 \
	    > $(TOP_BUILD)/drops_faults.log 2>&1; \
	$(TOP_SIM_BIN) --case $(TOP_CASE_SHORT) --until-ms 1.2 +urgent_streak=3 >> $(TOP_BUILD)/drops_faults.log 2>&1; \
	failed=0; \
	for pattern in "no pair with the old second and a small count" "counter reads of tag 0x[0-9a-f]* step from 0 to 0" \
	               "every flood frame was answered" "SDRAM grants broke the urgent share" \
	               "0 kernel writes waited for the channel shift copy, 1 wanted" \
	               "0 commits written in the cycle of a dump start, 1 wanted" \
	               "register read 0x000008 (script line [0-9]*) gave"; do \
	    if grep -q "$$pattern" $(TOP_BUILD)/drops_faults.log; then echo "top-sim-drops-faults: caught: $$pattern"; \
	    else echo "top-sim-drops-faults: MISSED: $$pattern"; failed=$$((failed + 1)); fi; \
	done; \
	echo "top-sim-drops-faults: $$((7 - failed)) caught, $$failed missed"; test $$failed -eq 0

# Kernel writes around the channel shift copy, one of which must wait for it and then be taken
TOP_GEN_kernel_copy := $(TOP_GEN_SHORT) --dumps 14

test: top-sim-kernel-copy
top-sim-drops: top-sim-kernel-copy
.PHONY: top-sim-kernel-copy
top-sim-kernel-copy: $(TOP_SIM_BIN) $(TOP_BUILD)/case_kernel_copy/expected/meta.txt
	$(call TOP_SIM_CASE,kernel_copy) --dump-period-ms 1 --until-ms 16.5 --max-ms 30

# Commits written around a dump start, one of which must fall in the cycle of the start
TOP_GEN_commit_start := $(TOP_GEN_SHORT) --dumps 13

test: top-sim-commit-start
top-sim-drops: top-sim-commit-start
.PHONY: top-sim-commit-start
top-sim-commit-start: $(TOP_SIM_BIN) $(TOP_BUILD)/case_commit_start/expected/meta.txt
	$(call TOP_SIM_CASE,commit_start) --dump-period-ms 1 --max-ms 16
