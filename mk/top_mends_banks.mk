# Top-level cases of the bank copy over resets and of the whole CORR_HEADROOM range

test: top-sim-bank-copy top-sim-headroom

TOP_BANKS_CASES := bank_copy bank_copy_full headroom_15 headroom_16 headroom_31 headroom_80
$(foreach case,$(TOP_BANKS_CASES),$(TOP_BUILD)/case_$(case)/expected/meta.txt): mk/top_mends_banks.mk

# Bank copy cut by a reset. ANTENNA_COUNT is 4, so a dump is two packets. Dumps 1 to 3 send packet 0
# alone: dump 1 swaps to set A in bank 1, a second commit takes dump 2 back to bank 0, and dump 3
# swaps to set B, loaded into bank 1, and copies it into bank 0. Set B differs from set A in every
# double-banked table: new gains, the antennas and the channel scales in reverse order, one more
# channel shift, antenna 3 and channels 5 and 17 flagged. The copy of 264 rows starts 0.54 us
# after the last byte of packet 0 and runs for 3.2 us, and the shifts and the channel mask move in
# its last cycle. Dump 4 must image with set B, which the run checks up to channel 5.
TOP_GEN_bank_copy := --case mixed_points --antennas 4 --dumps 4 --lose 0:1 --lose 1:1 --lose 2:1 --second-set 2
TOP_BANK_COPY = $(TOP_SIM_BIN) --case $(TOP_BUILD)/case_bank_copy --script $(TOP_SCRIPTS)/bank_copy_$(1).tbs \
                --until-ms 9.5 --max-ms 20

.PHONY: top-sim-bank-copy top-sim-bank-copy-board-early top-sim-bank-copy-board-mid top-sim-bank-copy-board-late \
        top-sim-bank-copy-sys top-sim-bank-copy-core top-sim-bank-copy-full
top-sim-bank-copy: top-sim-bank-copy-board-early top-sim-bank-copy-board-mid top-sim-bank-copy-board-late \
                   top-sim-bank-copy-sys top-sim-bank-copy-core

# Board reset 0.7 us after the last byte for 1 us, 1.6 us for 2 us and 2.8 us for 3 us. Bank 0 is
# active after the reset and must hold set B whole.
top-sim-bank-copy-board-early: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bank_copy/expected/meta.txt
	@echo "$@: board reset 0.7 us after packet 0 of dump 3, early in the bank copy"
	$(call TOP_BANK_COPY,board_early)

top-sim-bank-copy-board-mid: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bank_copy/expected/meta.txt
	@echo "$@: board reset 1.6 us after packet 0 of dump 3, in the middle of the bank copy"
	$(call TOP_BANK_COPY,board_mid)

top-sim-bank-copy-board-late: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bank_copy/expected/meta.txt
	@echo "$@: board reset 2.8 us after packet 0 of dump 3, late in the bank copy"
	$(call TOP_BANK_COPY,board_late)

# Each reset alone at 1.6 us. After the sys_clk reset bank 0 is active, and after the core_clk
# reset bank 1 stays active and dump 3 is ended by dump 4 with reason 1.
top-sim-bank-copy-sys: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bank_copy/expected/meta.txt
	@echo "$@: sys_clk reset alone in the middle of the bank copy"
	$(call TOP_BANK_COPY,sys)

top-sim-bank-copy-core: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bank_copy/expected/meta.txt
	@echo "$@: core_clk reset alone in the middle of the bank copy"
	$(call TOP_BANK_COPY,core)

# The board reset in the middle of the copy with every image of dumps 4 and 5, outside CI
TOP_GEN_bank_copy_full := $(subst --dumps 4,--dumps 5,$(TOP_GEN_bank_copy))

top-sim-bank-copy-full: $(TOP_SIM_BIN) $(TOP_BUILD)/case_bank_copy_full/expected/meta.txt
	@echo "$@: board reset in the middle of the bank copy, dumps 4 and 5 imaged whole"
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_bank_copy_full --script $(TOP_SCRIPTS)/bank_copy_board_mid.tbs --max-ms 120

# CORR_HEADROOM written with RUN 0 in the set-up, then one dump imaged. The exponent and the pixels
# of channels 0 to 3 must match the model, which takes k_img from the whole value. H 15 is the
# largest value that fits in four bits, and H 80 rounds every pixel to 0.
TOP_HEADROOM_VALUES := 15 16 31 80
$(foreach value,$(TOP_HEADROOM_VALUES),$(eval TOP_GEN_headroom_$(value) := $(TOP_GEN_SHORT) --dumps 1 --headroom $(value)))

.PHONY: top-sim-headroom $(addprefix top-sim-headroom-,$(TOP_HEADROOM_VALUES))
top-sim-headroom: $(addprefix top-sim-headroom-,$(TOP_HEADROOM_VALUES))

$(addprefix top-sim-headroom-,$(TOP_HEADROOM_VALUES)): top-sim-headroom-%: $(TOP_SIM_BIN) $(TOP_BUILD)/case_headroom_%/expected/meta.txt
	@echo "$@: CORR_HEADROOM $*, channels 0 to 3 of one dump"
	$(TOP_SIM_BIN) --case $(TOP_BUILD)/case_headroom_$* --script $(TOP_SCRIPTS)/headroom.tbs --until-ms 7 --max-ms 20
