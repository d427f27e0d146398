# Reset nets of the SDRAM pin registers, each inside one I/O bank

.PHONY: check-reset-banks
test: check-reset-banks

check-reset-banks: $(BUILD)/top/castle_img_top.json
	@echo "check-reset-banks: SDRAM pin register resets per I/O bank"
	python3 scripts/check_reset_banks.py $< constraints/castle_img.lpf
