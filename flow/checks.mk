# Reset and scan simulations

.PHONY: check-reset-x check-reset-x-bad check-scan check-scan-bad

check-reset-x:
	scripts/reset_x_check.sh

check-scan: build/ipe_bank/3_place.odb build/ipe_decoder/3_place.odb build/ipe_top/3_place.odb | build/lib/unpacked
	scripts/scan_flush.sh

# Each check once on a bad input made at run time, where it must fail: the
# result buffer without the reset of its fill count, and the bank with one
# flop left out of a chain.
check-reset-x-bad:
	scripts/reset_x_check.sh bad

check-scan-bad: build/ipe_bank/3_place.odb | build/lib/unpacked
	scripts/scan_flush.sh bad

# Spare cells of every level, in the final databases unless SPARES_STAGE
# names another stage. The bad run plants faults in the bank's database in
# memory and succeeds only when the check fails, with one failed item for
# each planted fault.
SPARES_STAGE ?= 6_final
SPARE_LEVELS := ipe_bank ipe_decoder ipe_top

.PHONY: check-spares check-spares-bad

check-spares: $(foreach level,$(SPARE_LEVELS),build/$(level)/$(SPARES_STAGE).odb)
	@status=0; for level in $(SPARE_LEVELS); do \
	  BLOCK=$$level STAGE=$(SPARES_STAGE) $(OPENROAD) scripts/check_spares.tcl || status=1; \
	done; exit $$status

check-spares-bad: build/ipe_bank/$(SPARES_STAGE).odb
	@mkdir -p build/checks
	@if BLOCK=ipe_bank STAGE=$(SPARES_STAGE) SPARES_BREAK=1 $(OPENROAD) scripts/check_spares.tcl > build/checks/spares_bad.log 2>&1; then \
	  cat build/checks/spares_bad.log; echo "spare check passed on a broken database"; exit 1; \
	fi
	@cat build/checks/spares_bad.log
	@planted=$$(sed -n 's/^planted \([0-9]*\) faults$$/\1/p' build/checks/spares_bad.log); \
	  grep -qx "$$planted failed" build/checks/spares_bad.log || { echo "expected $$planted failed items"; exit 1; }
