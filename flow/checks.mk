# Reset and scan simulations

.PHONY: check-reset-x check-reset-x-bad check-scan check-scan-bad

check-reset-x:
	scripts/reset_x_check.sh

check-scan: build/ipe_bank/3_place.odb build/ipe_decoder/3_place.odb build/ipe_top/3_place.odb | build/lib/unpacked
	scripts/scan_flush.sh

# Each check once on a bad input made at run time, where it must fail: the
# result skid without the reset of its valid flop, and the bank with one
# flop left out of a chain.
check-reset-x-bad:
	scripts/reset_x_check.sh bad

check-scan-bad: build/ipe_bank/3_place.odb | build/lib/unpacked
	scripts/scan_flush.sh bad
