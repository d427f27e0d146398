# Ethernet, packet engine, register bridge and image output

ETH_RTL := $(wildcard rtl/common/*.v) $(wildcard rtl/eth/*.v)
ETH_LINT_TOPS := eth_subsystem corr_packet_engine host_bridge image_output eth_control flash_ctrl mac_rx mac_tx

.PHONY: eth-lint eth-smoke eth-ooc eth-test
test: eth-test

eth-test: eth-lint eth-smoke

eth-lint:
	@for top in $(ETH_LINT_TOPS); do \
		echo "eth-lint: $$top"; \
		verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Irtl/common -Irtl/eth \
			tests/sim_lib/ecp5_prims.v rtl/eth/$$top.v --top-module $$top || exit 1; \
	done

eth-smoke:
	ETH_BUILD_DIR=$(BUILD)/eth/smoke tests/eth_smoke/run.sh

eth-ooc:
	ETH_OOC_DIR=$(BUILD)/eth/ooc scripts/ooc/eth_ooc.sh

# Output folder of the unit harness in tests/unit/eth, which runs from its own folder
export ETH_UNIT_BUILD_DIR := $(abspath $(BUILD))/unit_eth

# Flash image for field update, from a packed bitstream (outside CI)
# This ecpmulti needs a second input when --golden is given, so the update
# image is placed a second time at 0x800000, above the golden image.
ETH_GOLDEN_ADDRESS ?= 0x400000
ETH_FLASH_IMAGE := $(BUILD)/eth/flash/castle_img_flash.bin

.PHONY: eth-flash-image
eth-flash-image:
	@test -n "$(BITSTREAM)" || { echo "eth-flash-image: FAIL, give BITSTREAM=update.bit (and GOLDEN=golden.bit)"; exit 1; }
	mkdir -p $(dir $(ETH_FLASH_IMAGE))
	ecpmulti --flashsize 128 --input $(BITSTREAM) --input $(BITSTREAM) --address 0x800000 \
		--golden $(or $(GOLDEN),$(BITSTREAM)) --goldenaddr $(ETH_GOLDEN_ADDRESS) --output $(ETH_FLASH_IMAGE)
	python3 scripts/ooc/eth_flash_image_check.py $(ETH_FLASH_IMAGE) rtl/eth/flash_ctrl.v $(ETH_GOLDEN_ADDRESS)
