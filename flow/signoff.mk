# Whole build and sign-off of every level, with the project's own checks

SIGNOFF_LEVELS := ipe_bank ipe_decoder ipe_top
FINAL_GDS := $(foreach level,$(SIGNOFF_LEVELS),build/$(level)/6_final.gds)
OWN_CHECKS := check-reset-x check-scan-final check-layout check-spares flat-timing

.PHONY: signoff signoff-runs own-checks check-scan-final $(addprefix signoff-,$(SIGNOFF_LEVELS))

check-scan-final: $(foreach level,$(SIGNOFF_LEVELS),build/$(level)/6_final.odb) | $(LIB_STAMP)
	STAGE=6_final scripts/scan_flush.sh

# Partitions first: the top's run needs their runs' verdicts.
signoff-ipe_bank: build/ipe_bank/6_final.gds
	signoff run signoff/ipe_bank.toml

signoff-ipe_decoder: build/ipe_decoder/6_final.gds
	signoff run signoff/ipe_decoder.toml

signoff-ipe_top: build/ipe_top/6_final.gds $(call PARTITION_VIEWS,ipe_bank) $(call PARTITION_VIEWS,ipe_decoder) \
  build/ipe_bank/ipe_bank_typical.lib build/ipe_decoder/ipe_decoder_typical.lib
	signoff run signoff/ipe_top.toml

# Every check runs, and the target fails at the end if any of them failed.
signoff: $(FINAL_GDS)
	@failed=""; \
	for target in $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every run and check passed"
