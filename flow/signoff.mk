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

# the verdict of a list of status files: $(1) the names, $(2) the target
define status_verdict
@failed=""; \
for name in $(1); do \
  test -s build/status/$$name || { echo "$$name: no status"; failed="$$failed $$name"; continue; }; \
  test "$$(cat build/status/$$name)" = 0 || failed="$$failed $$name"; \
done; \
if [ -n "$$failed" ]; then echo "make $(2) failed:$$failed"; exit 1; fi; \
echo "make $(2): every run and check passed"
endef
SIGNOFF_NAMES := $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS)

signoff: $(SIGNOFF_STATUS)
	$(call status_verdict,$(SIGNOFF_NAMES),signoff)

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

# Each status names the databases that its run reads, so that this make
# builds them before its recipe starts the run's own make, and no two makes
# build the same file.
build/status/signoff-ipe_bank_revb: revb-bank FORCE
build/status/signoff-ipe_top_revb: revb-top build/ipe_decoder/ipe_decoder_typical.lib FORCE \
  | build/status/signoff-ipe_bank_revb build/status/signoff-ipe_decoder
build/status/flat-timing-revb build/status/spares-left: revb-top FORCE | build/status/signoff-ipe_top_revb
build/status/compare-layers: $(FINAL_GDS) revb-top FORCE | build/status/signoff-ipe_top_revb
REVB_NAMES := signoff-ipe_bank_revb signoff-ipe_top_revb $(REVB_CHECKS)

signoff-revb: $(REVB_STATUS)
	$(call status_verdict,$(REVB_NAMES),signoff-revb)

# Both revisions in one make: revision B's stages and runs start as soon as
# their inputs are built, beside revision A's runs.
signoff-all: $(SIGNOFF_STATUS) $(REVB_STATUS)
	$(call status_verdict,$(SIGNOFF_NAMES) $(REVB_NAMES),signoff-all)
