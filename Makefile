# Hurunui-IPE implementation flow

THREADS ?= 4
# The detailed route depends on the thread count, so each level's stages run
# at the count of the runs that closed it: the bank at 8, the decoder at 4 and
# the top at 10 (r27), the top's timing-ECO stage and both ECO stages of
# revision B at 4 (r29). THREADS on the command line overrides them all.
build/ipe_bank/%: THREADS := 8
build/ipe_decoder/%: THREADS := 4
build/ipe_top/%: THREADS := 10
build/ipe_top/5_2_eco.odb: THREADS := 4
build/ipe_top/5_3_setup.odb: THREADS := 4
build/ipe_top/5_4_clock.odb: THREADS := 4
build/ipe_bank_revb/%: THREADS := 4
build/ipe_top_revb/%: THREADS := 4
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys
PYTHON_EXE ?= python3
export THREADS RTL_DIR FLOW_HOME

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_STAMP := build/lib/unpacked
COMMON := flow/common.tcl
COMMON_PNR := flow/common.tcl flow/openroad.tcl

SYNTH_IN_ipe_bank := $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/bank/*.sv)
SYNTH_IN_ipe_decoder := $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/decoder/*.sv)
SYNTH_IN_ipe_top := $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/*/*.sv)

PARTITION_VIEWS = build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib
FLOOR_IN_ipe_decoder := build/ipe_bank/outline.txt
FLOOR_IN_ipe_top := $(call PARTITION_VIEWS,ipe_bank) $(call PARTITION_VIEWS,ipe_decoder)

.PHONY: all ci ci-flow check-floorplan ir-estimate images images-final clean-build FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: top-place images

# A stage reruns when the hash of its inputs' content changes. A level's
# hooks (flow/LEVEL/hooks/STAGE_*.tcl) count for its own stages only. Each .sum file
# is rewritten only then, so make compares dates of content, not of files.
# The sub-makes of 'make -j signoff' hash the same files at once: with one
# shared temporary name one of them found it gone, failed, and make deleted
# the .sum, so the next sub-make synthesized the bank again (r26). Each
# writes a temporary file of its own and moves it in whole.
define content_hash
	@mkdir -p $(@D)
	@sum="$$(sha256sum $(1) | sha256sum)"; \
	  if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@.new.$$$$ && mv -f $@.new.$$$$ $@; fi
endef

# run-time copy of the Liberty files
$(LIB_STAMP):
	@mkdir -p $(@D)
	for file in $(PLATFORM_LIBS)/asap7sc7p5t_*_*VT_[SFT][SFT]_nldm_2[12]*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(@D)/$$name ;; *) cp $$file $(@D)/$$name ;; esac; \
	done
	touch $@

# synthesis
build/%/synth.sum: FORCE
	$(call content_hash,$(SYNTH_IN_$*) flow/synth.tcl flow/$*/setup.tcl $(COMMON))

build/%/1_synth.v: build/%/synth.sum | $(LIB_STAMP)
	@mkdir -p build/$*/reports
	BLOCK=$* $(YOSYS) -c flow/synth.tcl > build/$*/synth.log 2>&1 || (tail -20 build/$*/synth.log; exit 1)

# floorplan: scan flops, outline, macros, pins, grid, taps
build/%/floorplan.sum: FORCE build/%/1_synth.v $$(FLOOR_IN_$$*)
	$(call content_hash,build/$*/1_synth.v $(FLOOR_IN_$*) flow/floorplan.tcl flow/$*/setup.tcl \
	  flow/$*/floorplan.tcl constraints/$*.func.sdc $(COMMON_PNR))

build/%/2_floorplan.odb: build/%/floorplan.sum
	BLOCK=$* $(OPENROAD) flow/floorplan.tcl > build/$*/floorplan.log 2>&1 || (tail -20 build/$*/floorplan.log; exit 1)

# die size of a level, for the levels whose floorplan follows it
build/%/outline.txt: build/%/2_floorplan.odb scripts/outline.tcl
	BLOCK=$* $(OPENROAD) scripts/outline.tcl > /dev/null

# placement
build/%/place.sum: FORCE build/%/2_floorplan.odb
	$(call content_hash,build/$*/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/$*/setup.tcl constraints/$*.func.sdc $(COMMON_PNR))

build/%/3_place.odb: build/%/place.sum
	BLOCK=$* $(OPENROAD) flow/place.tcl > build/$*/place.log 2>&1 || (tail -20 build/$*/place.log; exit 1)

# clock tree
build/%/cts.sum: FORCE build/%/3_place.odb
	$(call content_hash,build/$*/3_place.odb flow/cts.tcl flow/cts_repair.tcl flow/$*/setup.tcl flow/$*/clock.tcl constraints/$*.func.sdc $(COMMON_PNR) \
	  $(wildcard flow/$*/hooks/cts_*.tcl))

build/%/4_cts.odb: build/%/cts.sum
	BLOCK=$* $(OPENROAD) flow/cts.tcl > build/$*/cts.log 2>&1 || (tail -20 build/$*/cts.log; exit 1)
	BLOCK=$* $(OPENROAD) flow/cts_repair.tcl > build/$*/cts_repair.log 2>&1 || (tail -20 build/$*/cts_repair.log; exit 1)

# global routing and repair
build/%/grt.sum: FORCE build/%/4_cts.odb
	$(call content_hash,build/$*/4_cts.odb flow/global_route.tcl flow/$*/setup.tcl flow/$*/clock.tcl \
	  constraints/$*.func.sdc $(COMMON_PNR) $(wildcard flow/$*/hooks/grt_*.tcl))

build/%/5_1_grt.odb: build/%/grt.sum
	BLOCK=$* $(OPENROAD) flow/global_route.tcl > build/$*/global_route.log 2>&1 || (tail -20 build/$*/global_route.log; exit 1)

# detailed routing
build/%/route.sum: FORCE build/%/5_1_grt.odb
	$(call content_hash,build/$*/5_1_grt.odb flow/route.tcl flow/$*/setup.tcl $(COMMON_PNR))

build/%/5_route.odb: build/%/route.sum
	BLOCK=$* $(OPENROAD) flow/route.tcl > build/$*/route.log 2>&1 || (tail -20 build/$*/route.log; exit 1)

# timing ECO on the routed database: Vt swaps chosen on extracted wires
# A level with fix hooks (flow/LEVEL/hooks/fix_*.tcl) then takes its last
# repairs on the routed database (fix_edits.tcl), with a route of the changed
# nets only or of the whole level, and then the last violations that the
# route left (fix_last.tcl), with a route of the changed nets only.
ECO_ROUTE := flow/eco_common.tcl flow/eco_extract.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/def_splice.py \
  flow/eco_load.tcl flow/eco_check.tcl flow/eco_route_all.tcl scripts/eco_route.sh
# The top's 299 changed nets did not converge in the route of changed nets
# only (63, 69 and 89 violations in its rounds), so its fix routes the whole
# top again.
FIX_ROUTE_ALL_ipe_top := 1
# The bank has no repairs of its own on the routed database: its fix_last.tcl
# routes again the nets of the violations that its detailed route left, and
# runs only when the route's report lists any.
FIX_LAST_ON_VIOLATIONS_ipe_bank := 1
# The top's last hold pass routed its 10 changed nets in r37 with 8, 15, 23,
# 40 and 62 violations in rounds 1 to 5, corner spacing on M2 to M4 between
# changed and held nets, as revision B's top did before its route took
# keep-outs (eco/revb.mk). It and the last clock pass route with the same
# keep-outs and rounds.
FIX_LAST_ROUTE_ENV_ipe_top := ECO_ROUNDS=24 ECO_KEEPOUT_ROUNDS=10
FIX_IN = $(if $(wildcard flow/$(1)/hooks/fix_*.tcl),$(wildcard flow/$(1)/hooks/fix_*.tcl) $(ECO_ROUTE))

build/%/eco.sum: FORCE build/%/5_route.odb
	$(call content_hash,build/$*/5_route.odb flow/eco.tcl flow/$*/setup.tcl flow/$*/clock.tcl \
	  constraints/$*.func.sdc $(COMMON_PNR) $(call FIX_IN,$*))

# The stage's steps write build/LEVEL/5_2_eco.part.odb, which becomes the
# stage's database only when the last step has ended, so that a build stopped
# between two steps leaves no database that looks finished. The ECO route
# writes its output after each round, so the last clock pass does the same.
build/%/5_2_eco.odb: build/%/eco.sum
	rm -f build/$*/5_2_eco.part.odb
	BLOCK=$* $(OPENROAD) flow/eco.tcl > build/$*/eco.log 2>&1 || (tail -20 build/$*/eco.log; exit 1)
	BLOCK=$* ECO_APPLY=1 $(OPENROAD) flow/eco.tcl > build/$*/eco_apply.log 2>&1 || (tail -20 build/$*/eco_apply.log; exit 1)
	mv -f $@ build/$*/5_2_eco.part.odb
	$(if $(wildcard flow/$*/hooks/fix_edits.tcl),BLOCK=$* ECO_ROUTE_ALL=$(FIX_ROUTE_ALL_$*) ECO_FROM=build/$*/5_2_eco.part.odb ECO_SCRIPT=flow/$*/hooks/fix_edits.tcl ECO_DIR=build/$*/fix \
	  ECO_OUT=build/$*/5_2_eco.part.odb scripts/eco_route.sh > build/$*/fix.log 2>&1 || (tail -20 build/$*/fix.log; exit 1))
	$(if $(wildcard flow/$*/hooks/fix_last.tcl),$(if $(FIX_LAST_ON_VIOLATIONS_$*),test ! -s build/$*/reports/5_route.drc.rpt || )BLOCK=$* \
	  $(FIX_LAST_ROUTE_ENV_$*) ECO_FROM=build/$*/5_2_eco.part.odb ECO_SCRIPT=flow/$*/hooks/fix_last.tcl \
	  ECO_DIR=build/$*/fix_last ECO_OUT=build/$*/5_2_eco.part.odb scripts/eco_route.sh > build/$*/fix_last.log 2>&1 \
	  || (tail -20 build/$*/fix_last.log; exit 1))
	mv -f build/$*/5_2_eco.part.odb $@

# The top's last pass on its routed database, a stage of its own so that the
# stages before it keep their hashes: SLVT twins on the paths within 12 ps of
# setup at SS, kept where hold at FF keeps 5 ps, with no wire moved
# (flow/ipe_top/setup_last.tcl). r31's top met setup by 0.2 ps in its
# sign-off run and missed it by 6.2 ps in flat timing, which counts the port
# budgets from another register.
LAST_ECO_ipe_top := 5_4_clock
finish_from = build/$(1)/$(or $(LAST_ECO_$(1)),5_2_eco).odb

build/ipe_top/setup.sum: FORCE build/ipe_top/5_2_eco.odb
	$(call content_hash,build/ipe_top/5_2_eco.odb flow/ipe_top/setup_last.tcl flow/ipe_top/setup.tcl \
	  flow/ipe_top/clock.tcl constraints/ipe_top.func.sdc $(COMMON_PNR))

build/ipe_top/5_3_setup.odb: build/ipe_top/setup.sum
	BLOCK=ipe_top $(OPENROAD) flow/ipe_top/setup_last.tcl > build/ipe_top/setup_last.log 2>&1 \
	  || (tail -20 build/ipe_top/setup_last.log; exit 1)
	BLOCK=ipe_top SETUP_APPLY=1 $(OPENROAD) flow/ipe_top/setup_last.tcl > build/ipe_top/setup_apply.log 2>&1 \
	  || (tail -20 build/ipe_top/setup_apply.log; exit 1)

# The top's last clock pass on the routed database (flow/ipe_top/clock_last.tcl):
# the input of each clock repeater that the fix gave a register moves up its
# branch so that the register arrives near the mean, hold is repaired, and
# the changed nets are routed. r36's repeater put u_reset.decoder_rst_n at
# +57.5 ps from the mean at SS, past the port registers' bar.
build/ipe_top/clock.sum: FORCE build/ipe_top/5_3_setup.odb
	$(call content_hash,build/ipe_top/5_3_setup.odb flow/ipe_top/clock_last.tcl flow/ipe_top/setup.tcl \
	  flow/ipe_top/clock.tcl constraints/ipe_top.func.sdc $(COMMON_PNR) $(ECO_ROUTE))

build/ipe_top/5_4_clock.odb: build/ipe_top/clock.sum
	rm -f build/ipe_top/5_4_clock.part.odb
	BLOCK=ipe_top $(FIX_LAST_ROUTE_ENV_ipe_top) ECO_FROM=build/ipe_top/5_3_setup.odb ECO_SCRIPT=flow/ipe_top/clock_last.tcl ECO_DIR=build/ipe_top/clock_last \
	  ECO_OUT=build/ipe_top/5_4_clock.part.odb scripts/eco_route.sh > build/ipe_top/clock_last.log 2>&1 \
	  || (tail -20 build/ipe_top/clock_last.log; exit 1)
	mv -f build/ipe_top/5_4_clock.part.odb $@

# fill, final database, DEF and GDS
build/%/finish.sum: FORCE $$(call finish_from,$$*)
	$(call content_hash,$(call finish_from,$*) flow/finish.tcl flow/$*/setup.tcl flow/$*/clock.tcl \
	  constraints/$*.func.sdc $(COMMON_PNR))

build/%/6_final.odb: build/%/finish.sum
	BLOCK=$* FINISH_FROM=$(call finish_from,$*) $(OPENROAD) flow/finish.tcl > build/$*/finish.log 2>&1 \
	  || (tail -20 build/$*/finish.log; exit 1)

PARTITIONS_ipe_top := ipe_bank ipe_decoder
GDS_IN_ipe_top := build/ipe_bank/6_final.gds build/ipe_decoder/6_final.gds

build/%/6_final.gds: build/%/6_final.odb scripts/stream.sh scripts/gds_prefix.py $$(GDS_IN_$$*)
	BLOCK=$* PARTITIONS="$(PARTITIONS_$*)" scripts/stream.sh > build/$*/stream.log 2>&1 || (tail -20 build/$*/stream.log; exit 1)

# abstract views of a routed partition, one corner a session
build/%/abstract.sum: FORCE build/%/6_final.odb
	$(call content_hash,build/$*/6_final.odb build/$*/6_final.spef flow/abstract.tcl flow/$*/setup.tcl constraints/$*.func.sdc $(COMMON_PNR))

build/%.lef build/%_slow.lib: build/$$(*D)/abstract.sum
	BLOCK=$(*D) CORNER=slow $(OPENROAD) flow/abstract.tcl > build/$(*D)/abstract_slow.log 2>&1

build/%_fast.lib: build/$$(*D)/abstract.sum
	BLOCK=$(*D) CORNER=fast $(OPENROAD) flow/abstract.tcl > build/$(*D)/abstract_fast.log 2>&1

build/%_typical.lib: build/$$(*D)/abstract.sum
	BLOCK=$(*D) CORNER=typical $(OPENROAD) flow/abstract.tcl > build/$(*D)/abstract_typical.log 2>&1

# layout pictures
IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_128x64.lef fakeram_256x64.lef)

build/%/3_place.png: build/%/3_place.odb scripts/layout_image.tcl scripts/layout_image.py
	BLOCK=$* $(OPENROAD) scripts/layout_image.tcl > build/$*/image.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py build/$*/3_place.def $@ $(IMAGE_LEFS) $(wildcard build/ipe_bank/ipe_bank.lef build/ipe_decoder/ipe_decoder.lef) >> build/$*/image.log 2>&1

images: build/ipe_bank/3_place.png build/ipe_decoder/3_place.png build/ipe_top/3_place.png

# pictures of the routed levels, from the final DEF
build/%/6_final.png: build/%/6_final.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py build/$*/6_final.def $@ $(IMAGE_LEFS) $(wildcard build/ipe_bank/ipe_bank.lef build/ipe_decoder/ipe_decoder.lef) > build/$*/image_final.log 2>&1

images-final: build/ipe_bank/6_final.png build/ipe_decoder/6_final.png build/ipe_top/6_final.png

# stage targets per level
LEVELS := bank decoder top
$(foreach level,$(LEVELS),$(eval $(level)-synth: build/ipe_$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/ipe_$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/ipe_$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: build/ipe_$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: build/ipe_$(level)/5_1_grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: build/ipe_$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: build/ipe_$(level)/6_final.gds))
bank-abstract: $(call PARTITION_VIEWS,ipe_bank) build/ipe_bank/ipe_bank_typical.lib
decoder-abstract: $(call PARTITION_VIEWS,ipe_decoder) build/ipe_decoder/ipe_decoder_typical.lib
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-cts $(level)-grt $(level)-route $(level)-final) \
  bank-abstract decoder-abstract

# floorplan targets of a placed level, from the database and the settings
check-floorplan: build/ipe_bank/3_place.odb build/ipe_decoder/3_place.odb
	BLOCK=ipe_bank $(OPENROAD) scripts/check_floorplan.tcl
	BLOCK=ipe_decoder $(OPENROAD) scripts/check_floorplan.tcl

ir-estimate: build/ipe_bank/3_place.odb
	BLOCK=ipe_bank $(OPENROAD) scripts/ir_estimate.tcl

# The bank through global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
ci-flow: build/ipe_bank/3_place.odb
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\] (.*(port|pin|cell|net|clock|instance|library)s? '.*' not found|no valid objects)" \
	  build/ipe_bank/floorplan.log build/ipe_bank/place.log
	BLOCK=ipe_bank MODE=func $(OPENROAD) scripts/check_setup.tcl
	BLOCK=ipe_bank $(OPENROAD) scripts/check_floorplan.tcl

ci:
	THREADS=$(THREADS) scripts/ci.sh

clean-build:
	rm -rf $(addprefix build/,ipe_bank ipe_decoder ipe_top)

include flow/checks.mk flow/flat.mk flow/layout_checks.mk flow/signoff.mk
include eco/revb.mk
include flow/handoff.mk
include flow/compare.mk
