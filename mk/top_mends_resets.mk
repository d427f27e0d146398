# Top-level cases of the calibration banks and the packet engine after a sys_clk reset alone

test: top-sim-sys-reset-banks top-sim-sys-reset-packets

TOP_RESETS_CASES := sys_reset_commit sys_reset_bank_write sys_reset_copy sys_reset_packets
$(foreach case,$(TOP_RESETS_CASES),$(TOP_BUILD)/case_$(case)/expected/meta.txt): mk/top_mends_resets.mk

.PHONY: top-sim-sys-reset-banks top-sim-sys-reset-commit top-sim-sys-reset-bank-write top-sim-sys-reset-packets \
        top-sim-sys-reset-run-drop top-sim-sys-reset-link-drop top-sim-sys-reset-duplicate top-sim-board-run-drop \
        top-sim-sys-reset-copy-early top-sim-sys-reset-copy-mid
top-sim-sys-reset-banks: top-sim-sys-reset-commit top-sim-sys-reset-bank-write top-sim-sys-reset-copy-early \
                         top-sim-sys-reset-copy-mid
top-sim-sys-reset-packets: top-sim-sys-reset-run-drop top-sim-sys-reset-link-drop top-sim-sys-reset-duplicate \
                           top-sim-board-run-drop

# ANTENNA_COUNT 4. Dump 1 swaps to set A in bank 1 and the ingest copies it into bank 0, then
# RESET bit 3 returns the active bank to 0. Set B goes into bank 1, with a commit before dump 2
# or with the commit held back to dump 3. The first images after the commit must carry set B.
TOP_GEN_sys_reset_commit := --case mixed_points --antennas 4 --dumps 2 --second-set 1
TOP_GEN_sys_reset_bank_write := --case mixed_points --antennas 4 --dumps 3 --second-set 2

top-sim-sys-reset-commit: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_commit/expected/meta.txt
	@echo "$@: commit of set B after a sys_clk reset, which must end and free the gain table"
	$(call TOP_SIM_CASE,sys_reset_commit) --dump-gap-us 100 --until-ms 5 --max-ms 10

top-sim-sys-reset-bank-write: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_bank_write/expected/meta.txt
	@echo "$@: set B written into bank 1 after a sys_clk reset, a dump, then the commit"
	$(call TOP_SIM_CASE,sys_reset_bank_write) --dump-gap-us 100 --until-ms 7 --max-ms 12

# ANTENNA_COUNT 4, packet 0 of dump 1 alone. Its start takes the commit of set A, and RESET bit 3
# leaves 0.7 us or 1.6 us after the packet, so the reset starts and ends while the ingest copies set
# A into bank 0. The copy ends after the reset and must not report bank 1 as applied. Every write of
# set B into bank 1 must be answered done, and dump 2 must image with set B from bank 1 after the
# commit, checked up to channel 5, which set B flags.
TOP_GEN_sys_reset_copy := --case mixed_points --antennas 4 --dumps 2 --lose 0:1 --second-set 1
TOP_SYS_RESET_COPY = $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_sys_reset_copy --script $(TOP_SCRIPTS)/sys_reset_copy_$(1).tbs \
                     --dump-gap-us 100 --until-ms 9.5 --max-ms 20

top-sim-sys-reset-copy-early: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_copy/expected/meta.txt
	@echo "$@: RESET bit 3 0.7 us after the packet that starts the bank copy, then set B into bank 1"
	$(call TOP_SYS_RESET_COPY,early)

top-sim-sys-reset-copy-mid: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_copy/expected/meta.txt
	@echo "$@: RESET bit 3 1.6 us after the packet that starts the bank copy, then set B into bank 1"
	$(call TOP_SYS_RESET_COPY,mid)

# ANTENNA_COUNT 6, three packets a dump. Dump 1 is dropped after packet 0 by RUN 0 or by the
# in-band link status, or it completes and a reset cuts its first image. After RESET bit 3 and the
# set-up, packets 1 and 2 must count in PACKETS_DROPPED, a copy of packet 0 of the completed dump in
# DUPLICATES, and neither may start dump 1 again or give it a second status frame.
TOP_GEN_sys_reset_packets := --case mixed_points --antennas 6 --dumps 2
TOP_SYS_RESET_PACKETS = $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_sys_reset_packets --script $(TOP_SCRIPTS)/sys_reset_$(1).tbs \
                        --dump-gap-us 200 --until-ms 5 --max-ms 10

top-sim-sys-reset-run-drop: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_packets/expected/meta.txt
	@echo "$@: dump 1 dropped by RUN 0 after packet 0, then a sys_clk reset and packets 1 and 2"
	$(call TOP_SYS_RESET_PACKETS,run_drop)

top-sim-sys-reset-link-drop: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_packets/expected/meta.txt
	@echo "$@: dump 1 dropped by 10 us of in-band link down, then a sys_clk reset and packets 1 and 2"
	$(call TOP_SYS_RESET_PACKETS,link_drop)

top-sim-sys-reset-duplicate: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_packets/expected/meta.txt
	@echo "$@: sys_clk reset while dump 1 images, then a copy of its packet 0"
	$(call TOP_SYS_RESET_PACKETS,duplicate)

top-sim-board-run-drop: $(TOP_SIM_BIN) $(TOP_BUILD)/case_sys_reset_packets/expected/meta.txt
	@echo "$@: dump 1 dropped by RUN 0 after packet 0, then a board reset of 2 us and packets 1 and 2"
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_sys_reset_packets --script $(TOP_SCRIPTS)/board_run_drop.tbs \
	    --dump-gap-us 200 --until-ms 5 --max-ms 10
