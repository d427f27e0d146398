# Top-level cases of the status path with the host link down and of staging-region drops

test: top-sim-mends-status

# Write a case again when its generator options here change
TOP_MENDS_STATUS_CASES := link_down_drops link_down_reset staging_drop
$(foreach case,$(TOP_MENDS_STATUS_CASES),$(TOP_BUILD)/case_$(case)/expected/meta.txt): mk/top_mends_status.mk

TOP_GEN_link_down_drops := --case mixed_points --antennas 2 --dumps 32
TOP_GEN_link_down_reset := --case mixed_points --antennas 2 --dumps 35
TOP_GEN_staging_drop := --case mixed_points --antennas 4 --dumps 6 --lose 4:1 --lose 5:1

.PHONY: top-sim-mends-status top-sim-link-down-drops top-sim-link-down-reset top-sim-link-down-board \
        top-sim-staging-drop top-sim-staging-drop-reset top-sim-staging-drop-board top-sim-staging-drop-queued \
        top-sim-staging-drop-early top-sim-staging-drop-word
top-sim-mends-status: top-sim-link-down-drops top-sim-link-down-reset top-sim-link-down-board top-sim-staging-drop \
                      top-sim-staging-drop-reset top-sim-staging-drop-board top-sim-staging-drop-queued \
                      top-sim-staging-drop-early top-sim-staging-drop-word

# One-packet dumps at line rate while the host link is down. The two staging regions fill and the
# rest are dropped with reason 5. Every status frame must carry its own dump's timestamp, and
# DUMPS_DROPPED plus STATUS_OVERFLOWS must equal the dropped dumps.
top-sim-link-down-drops: $(TOP_SIM_BIN) $(TOP_BUILD)/case_link_down_drops/expected/meta.txt
	$(call TOP_SIM_CASE,link_down_drops) --dump-gap-us 0 --until-ms 1.3

# The same with a sys_clk reset or a board reset before the link comes up. Every dump is
# reported by exactly one frame or counted in STATUS_OVERFLOWS after the reset.
top-sim-link-down-reset: $(TOP_SIM_BIN) $(TOP_BUILD)/case_link_down_reset/expected/meta.txt
	$(call TOP_SIM_CASE,link_down_reset) --dump-gap-us 0 --until-ms 1.4

top-sim-link-down-board: $(TOP_SIM_BIN) $(TOP_BUILD)/case_link_down_reset/expected/meta.txt
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_link_down_reset --script $(TOP_SCRIPTS)/link_down_board.tbs \
	    --dump-gap-us 0 --until-ms 1.4

# Four dumps 300 us apart, of which the first two take both staging regions and image buffers.
# Packet 0 of dump 5 is dropped by the ingest with reason 5, and the dump must get no second frame
# when packet 0 of dump 6 arrives, when RESET bit 3 or a board reset takes the place of dump 6, or
# when a sys_clk reset falls 0 or 40 cycles after the start of dump 5 or in the cycle in which the
# image output takes its status word.
TOP_STAGING_DROP_RUN = $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_staging_drop --script $(TOP_SCRIPTS)/$(1).tbs \
    --dump-period-ms 0.3 --until-ms 2.5

top-sim-staging-drop: $(TOP_SIM_BIN) $(TOP_BUILD)/case_staging_drop/expected/meta.txt
	$(call TOP_STAGING_DROP_RUN,staging_drop)

top-sim-staging-drop-reset: $(TOP_SIM_BIN) $(TOP_BUILD)/case_staging_drop/expected/meta.txt
	$(call TOP_STAGING_DROP_RUN,staging_drop_reset)

top-sim-staging-drop-board: $(TOP_SIM_BIN) $(TOP_BUILD)/case_staging_drop/expected/meta.txt
	$(call TOP_STAGING_DROP_RUN,staging_drop_board)

top-sim-staging-drop-queued: $(TOP_SIM_BIN) $(TOP_BUILD)/case_staging_drop/expected/meta.txt
	$(call TOP_STAGING_DROP_RUN,staging_drop_queued)

top-sim-staging-drop-early: $(TOP_SIM_BIN) $(TOP_BUILD)/case_staging_drop/expected/meta.txt
	$(call TOP_STAGING_DROP_RUN,staging_drop_early)

top-sim-staging-drop-word: $(TOP_SIM_BIN) $(TOP_BUILD)/case_staging_drop/expected/meta.txt
	$(call TOP_STAGING_DROP_RUN,staging_drop_word)
