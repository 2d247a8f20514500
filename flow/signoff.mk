# Whole build and sign-off of every level, with the project's own checks
#
# Each sign-off run and own check leaves its exit status in
# build/status/NAME, so that with 'make -j' the partitions' runs go on beside
# the top's build and a failure stops nothing else. 'make signoff' then fails
# if any status is not 0. SIGNOFF_JOBS is the cores of each signoff run, and
# SIGNOFF_FLAGS is passed to each (--record for the runs table, --release).

SIGNOFF_LEVELS := ipe_bank ipe_decoder ipe_top
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
FINAL_GDS := $(foreach level,$(SIGNOFF_LEVELS),build/$(level)/6_final.gds)
OWN_CHECKS := check-reset-x check-scan-final check-layout check-spares flat-timing
SIGNOFF_STATUS := $(addprefix build/status/signoff-,$(SIGNOFF_LEVELS)) $(addprefix build/status/,$(OWN_CHECKS))

.PHONY: signoff signoff-runs own-checks check-scan-final $(addprefix signoff-,$(SIGNOFF_LEVELS))

check-scan-final: $(foreach level,$(SIGNOFF_LEVELS),build/$(level)/6_final.odb) | $(LIB_STAMP)
	STAGE=6_final scripts/scan_flush.sh

signoff-ipe_bank: build/ipe_bank/6_final.gds
	signoff run signoff/ipe_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-ipe_decoder: build/ipe_decoder/6_final.gds
	signoff run signoff/ipe_decoder.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's run reads the partitions' verdicts, so it waits for their runs.
signoff-ipe_top: build/ipe_top/6_final.gds $(call PARTITION_VIEWS,ipe_bank) $(call PARTITION_VIEWS,ipe_decoder) \
  build/ipe_bank/ipe_bank_typical.lib build/ipe_decoder/ipe_decoder_typical.lib
	signoff run signoff/ipe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# A status file is written whatever the run's outcome, and every status is
# made again on each 'make signoff'.
build/status/signoff-ipe_bank: build/ipe_bank/6_final.gds FORCE
build/status/signoff-ipe_decoder: build/ipe_decoder/6_final.gds FORCE
build/status/signoff-ipe_top: build/ipe_top/6_final.gds build/ipe_bank/ipe_bank_typical.lib \
  build/ipe_decoder/ipe_decoder_typical.lib FORCE | build/status/signoff-ipe_bank build/status/signoff-ipe_decoder
build/status/check-reset-x: FORCE
build/status/check-scan-final build/status/check-layout build/status/check-spares build/status/flat-timing: $(FINAL_GDS) FORCE

build/status/%:
	@mkdir -p $(@D)
	@status=0; $(MAKE) --no-print-directory $* > build/status/$*.log 2>&1 || status=$$?; \
	  echo $$status > $@; tail -n 5 build/status/$*.log; echo "$*: exit status $$status"

signoff: $(SIGNOFF_STATUS)
	@failed=""; \
	for name in $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS); do \
	  test -s build/status/$$name || { echo "$$name: no status"; failed="$$failed $$name"; continue; }; \
	  test "$$(cat build/status/$$name)" = 0 || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every run and check passed"

# Revision B: the runs of its two changed levels, its flat timing, the
# spares left and the layer comparison. The decoder does not change, so its
# revision A run stands for it. The top's run reads the revision B bank's
# verdict, so it waits for that run.
REVB_CHECKS := flat-timing-revb spares-left compare-layers
REVB_STATUS := build/status/signoff-ipe_bank_revb build/status/signoff-ipe_top_revb $(addprefix build/status/,$(REVB_CHECKS))

.PHONY: signoff-revb signoff-ipe_bank_revb signoff-ipe_top_revb flat-timing-revb signoff-all

signoff-ipe_bank_revb: revb-bank
	signoff run signoff/ipe_bank_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-ipe_top_revb: revb-top build/ipe_decoder/ipe_decoder_typical.lib
	signoff run signoff/ipe_top_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The flat check reads the work folder, whose build/LEVEL is revision B's.
flat-timing-revb: revb-top scripts/flat_timing.sh scripts/flat_timing.tcl | $(LIB_STAMP)
	INPUT=$(REVB_WORK)/build OUT=build/flat_revb scripts/flat_timing.sh

build/status/signoff-ipe_bank_revb: FORCE
build/status/signoff-ipe_top_revb: FORCE | build/status/signoff-ipe_bank_revb
build/status/flat-timing-revb build/status/spares-left: FORCE | build/status/signoff-ipe_top_revb
build/status/compare-layers: $(FINAL_GDS) FORCE | build/status/signoff-ipe_top_revb

signoff-revb: $(REVB_STATUS)
	@failed=""; \
	for name in signoff-ipe_bank_revb signoff-ipe_top_revb $(REVB_CHECKS); do \
	  test -s build/status/$$name || { echo "$$name: no status"; failed="$$failed $$name"; continue; }; \
	  test "$$(cat build/status/$$name)" = 0 || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-revb failed:$$failed"; exit 1; fi; \
	echo "make signoff-revb: every run and check passed"

# Both revisions: revision B's runs start once revision A's have ended.
signoff-all:
	@status=0; $(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; exit $$status
