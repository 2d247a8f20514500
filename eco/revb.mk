# Revision B RTL: a copy of the frozen RTL with the patches of eco/revb applied

REVB_DIR ?= build/revb
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))

.PHONY: revb-rtl
revb-rtl: $(REVB_DIR)/rtl.stamp

# Every hunk must apply without fuzz. A copy with a rejected hunk is removed,
# so nothing downstream reads a half-patched design.
$(REVB_DIR)/rtl.stamp: $(wildcard rtl/*/*.sv) $(REVB_PATCHES) eco/revb.mk
	rm -rf $(REVB_DIR)/rtl $@
	mkdir -p $(REVB_DIR)
	cp -R rtl $(REVB_DIR)/rtl
	for patch in $(REVB_PATCHES); do \
	  patch -p1 -f -F0 --no-backup-if-mismatch -d $(REVB_DIR) -i $(CURDIR)/$$patch || { rm -rf $(REVB_DIR)/rtl; exit 1; }; \
	done
	touch $@

# Revision B's own build folders. The flow's scripts read and write
# build/LEVEL, so revision B runs them in a work folder whose build/LEVEL
# links to revision B's folder of the changed levels and to revision A's of
# the decoder, which does not change.
REVB_WORK := $(REVB_DIR)/work
REVB_LEVELS := ipe_bank ipe_top

$(REVB_WORK)/links.stamp: eco/revb.mk
	rm -rf $(REVB_WORK)
	mkdir -p $(REVB_WORK)/build $(addprefix build/,$(addsuffix _revb,$(REVB_LEVELS)))
	for dir in flow scripts constraints eco rtl; do ln -s $(CURDIR)/$$dir $(REVB_WORK)/$$dir; done
	ln -s $(CURDIR)/build/lib $(REVB_WORK)/build/lib
	ln -s $(CURDIR)/build/ipe_decoder $(REVB_WORK)/build/ipe_decoder
	for level in $(REVB_LEVELS); do ln -s $(CURDIR)/build/$${level}_revb $(REVB_WORK)/build/$$level; done
	touch $@

# synthesis of the patched RTL, for the equivalence proof of each change
build/%_revb/1_synth.v: $(REVB_DIR)/rtl.stamp $(REVB_WORK)/links.stamp flow/synth.tcl flow/$$*/setup.tcl $(COMMON) | $(LIB_STAMP)
	mkdir -p build/$*_revb/reports
	cd $(REVB_WORK) && BLOCK=$* RTL_DIR=$(CURDIR)/$(REVB_DIR)/rtl $(YOSYS) -c flow/synth.tcl > $(CURDIR)/build/$*_revb/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/build/$*_revb/synth.log; exit 1)

.PHONY: revb-synth
revb-synth: build/ipe_bank_revb/1_synth.v build/ipe_top_revb/1_synth.v

# Each change is a script on revision A's final database, run in the work
# folder so that the flow's scripts write revision B's files. Spare cells
# take the change in their wiring, and only the changed nets are routed.
REVB_ECO_IN = build/$(1)/6_final.odb eco/revb_views.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(ECO_ROUTE) $(COMMON_PNR)
REVB_SCRIPT_ipe_bank := eco/bank_zero_quantity.tcl
REVB_SCRIPT_ipe_top := eco/top_result_wait.tcl

build/ipe_bank_revb/eco.sum: FORCE $(REVB_WORK)/links.stamp build/ipe_bank/6_final.odb
	$(call content_hash,$(call REVB_ECO_IN,ipe_bank) $(REVB_SCRIPT_ipe_bank))

build/ipe_top_revb/eco.sum: FORCE $(REVB_WORK)/links.stamp build/ipe_top/6_final.odb build/ipe_bank_revb/ipe_bank.lef
	$(call content_hash,$(call REVB_ECO_IN,ipe_top) $(REVB_SCRIPT_ipe_top) build/ipe_bank_revb/ipe_bank.lef eco/revb.mk)

# The top's route of its changed nets took 15 check rounds on r29's top
# (7, 8, 4, 8, 6, 5, 4, 7, 5, 5, 7, 7, 9, 4, 0), past the default of 8, and
# sent back 41 held nets, each one more net rerouted. Lengthening the held
# wires past their ends (ECO_HOLD_EXTEND=48) was tried there too and made the
# first round worse (30 violations against 22). With keep-outs over the
# violations with held nets in the first ten rounds, the same change
# converged in 5 rounds (7, 3, 1, 1, 0) and sent back 4 held nets.
REVB_ROUTE_ENV_ipe_top := ECO_ROUNDS=24 ECO_KEEPOUT_ROUNDS=10

build/%_revb/6_final.odb: build/%_revb/eco.sum
	cd $(REVB_WORK) && BLOCK=$* $(REVB_ROUTE_ENV_$*) ECO_FROM=$(CURDIR)/build/$*/6_final.odb ECO_SCRIPT=$(REVB_SCRIPT_$*) \
	  ECO_DIR=build/$*/eco ECO_OUT=build/$*/6_final.odb scripts/eco_route.sh > $(CURDIR)/build/$*_revb/eco.log 2>&1 \
	  || (tail -20 $(CURDIR)/build/$*_revb/eco.log; exit 1)
	cd $(REVB_WORK) && BLOCK=$* $(OPENROAD) eco/revb_views.tcl > $(CURDIR)/build/$*_revb/views.log 2>&1 \
	  || (tail -20 $(CURDIR)/build/$*_revb/views.log; exit 1)

build/ipe_bank_revb/6_final.gds: build/ipe_bank_revb/6_final.odb scripts/stream.sh scripts/gds_prefix.py
	cd $(REVB_WORK) && BLOCK=ipe_bank PARTITIONS="" scripts/stream.sh > $(CURDIR)/build/ipe_bank_revb/stream.log 2>&1 \
	  || (tail -20 $(CURDIR)/build/ipe_bank_revb/stream.log; exit 1)

build/ipe_top_revb/6_final.gds: build/ipe_top_revb/6_final.odb scripts/stream.sh scripts/gds_prefix.py \
  build/ipe_bank_revb/6_final.gds build/ipe_decoder/6_final.gds
	cd $(REVB_WORK) && BLOCK=ipe_top PARTITIONS="ipe_bank ipe_decoder" scripts/stream.sh > $(CURDIR)/build/ipe_top_revb/stream.log 2>&1 \
	  || (tail -20 $(CURDIR)/build/ipe_top_revb/stream.log; exit 1)

# the bank's views, one corner a session
build/ipe_bank_revb/ipe_bank.lef build/ipe_bank_revb/ipe_bank_slow.lib: build/ipe_bank_revb/6_final.odb flow/abstract.tcl
	cd $(REVB_WORK) && BLOCK=ipe_bank CORNER=slow $(OPENROAD) flow/abstract.tcl > $(CURDIR)/build/ipe_bank_revb/abstract_slow.log 2>&1

build/ipe_bank_revb/ipe_bank_%.lib: build/ipe_bank_revb/6_final.odb flow/abstract.tcl
	cd $(REVB_WORK) && BLOCK=ipe_bank CORNER=$* $(OPENROAD) flow/abstract.tcl > $(CURDIR)/build/ipe_bank_revb/abstract_$*.log 2>&1

.PHONY: revb-bank revb-top revb
revb-bank: build/ipe_bank_revb/6_final.gds build/ipe_bank_revb/ipe_bank.lef build/ipe_bank_revb/ipe_bank_fast.lib \
  build/ipe_bank_revb/ipe_bank_typical.lib build/ipe_bank_revb/1_synth.v
revb-top: revb-bank build/ipe_top_revb/6_final.gds build/ipe_top_revb/1_synth.v
revb: revb-top

# Spares that revision B took and those left at each level. The decoder
# does not change, so its revision A database stands for it. The bad run
# takes every spare gate in memory, where the check must fail.
SPARES_LEFT_DATABASES := build/ipe_bank_revb/6_final.odb build/ipe_decoder/6_final.odb build/ipe_top_revb/6_final.odb

.PHONY: spares-left spares-left-bad
spares-left:
	@mkdir -p build/checks
	@status=0; for database in $(SPARES_LEFT_DATABASES); do \
	  echo "== $$database"; \
	  DATABASE=$$database $(OPENROAD) scripts/spares_left.tcl > build/checks/spares_left.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|spares used|  spare)' build/checks/spares_left.log; \
	done; exit $$status

spares-left-bad:
	@mkdir -p build/checks
	@if DATABASE=build/ipe_bank_revb/6_final.odb SPARES_TAKE=1 $(OPENROAD) scripts/spares_left.tcl > build/checks/spares_left_bad.log 2>&1; then \
	  cat build/checks/spares_left_bad.log; echo "spares check passed with every spare taken"; exit 1; \
	fi
	@grep '^FAIL  spares left' build/checks/spares_left_bad.log
