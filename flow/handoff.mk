# Views handed to chip integration, a folder for each level and revision
#
# The views are hashed from the levels' final files as they stand, and no
# target here rebuilds a level: a handoff run beside an edit of the flow
# must not start a new finishing stage on a signed-off database.

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SETS_revA := ipe_bank ipe_decoder ipe_top
HANDOFF_SETS_revB := ipe_bank_revb ipe_decoder ipe_top_revb
HANDOFF_SETS := $(HANDOFF_SETS_revA) $(filter-out $(HANDOFF_SETS_revA),$(HANDOFF_SETS_revB))
HANDOFF_TOP_SETS := ipe_top ipe_top_revb
HANDOFF_PARTITION_SETS := $(filter-out $(HANDOFF_TOP_SETS),$(HANDOFF_SETS))
HANDOFF_PARTITIONS_ipe_top := ipe_bank ipe_decoder
HANDOFF_PARTITIONS_ipe_top_revb := ipe_bank_revb ipe_decoder
HANDOFF_SUFFIXES := .gds .odb .v .lef _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef \
  .func.sdc .shift.sdc
HANDOFF_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_MACRO_LIBS := $(addprefix $(PLATFORM_LIBS)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_128x64.lib)
STA ?= sta -no_init -no_splash -exit

.PHONY: handoff handoff-revA handoff-revB handoff-bad

# names
handoff_level = $(patsubst %_revb,%,$(1))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_files = $(foreach set,$(1),$(foreach suffix,$(2),$(HANDOFF_DIR)/$(set)/$(call handoff_level,$(set))$(suffix)))
handoff_sums = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/%.sum,$(call handoff_files,$(HANDOFF_SETS),$(1)))
handoff_views = $(call handoff_files,$(1),$(HANDOFF_SUFFIXES)) $(foreach set,$(1),$(HANDOFF_WORK)/$(set)/corners.rpt)
handoff_partitions = $(foreach set,$(HANDOFF_PARTITIONS_$(1)),$(call handoff_level,$(set)) $(HANDOFF_DIR)/$(set))
handoff_log = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/%,$@)

# A missing input fails the sum, before any tool runs.
define handoff_hash
	@for file in $(1); do test -s $$file || { echo "$@: $$file is missing or empty"; exit 1; }; done
	$(call content_hash,$(1))
endef

define handoff_start
	@test -n "$(RUN)" || { echo "$@: name the run, as in make handoff RUN=r28"; exit 1; }
	@mkdir -p $(@D)
endef

define handoff_record
	@echo "$(RUN)" > $(handoff_log).run
endef

define handoff_copy
	$(handoff_start)
	cp $(1) $@
	$(handoff_record)
endef

# The SPEF of a corner is copied from the finishing stage only while the
# platform's extraction rules hold a single corner.
handoff_one_corner = corners=$$(grep -c '^DensityModel' $(1)); test "$$corners" = 1 || \
  { echo "$(1) holds $$corners extraction corners: extract each corner instead of copying one SPEF"; exit 1; }

# cells of the netlist read back at SS, the partitions' by their models
handoff_readback_libs = $(wildcard build/lib/asap7sc7p5t_*_SS_nldm_*.lib) $(HANDOFF_MACRO_LIBS) \
  $(call handoff_files,$(HANDOFF_PARTITIONS_$(1)),_slow.lib)

handoff_manifest = RUN=$(RUN) $(PYTHON_EXE) scripts/handoff_manifest.py --out runs/handoff_manifest.rst $(1)

# copies of the final files
$(call handoff_sums,.gds): $(HANDOFF_WORK)/%.gds.sum: FORCE
	$(call handoff_hash,build/$(*D)/6_final.gds)

$(call handoff_files,$(HANDOFF_SETS),.gds): $(HANDOFF_DIR)/%.gds: $(HANDOFF_WORK)/%.gds.sum
	$(call handoff_copy,build/$(*D)/6_final.gds)

$(call handoff_sums,.odb): $(HANDOFF_WORK)/%.odb.sum: FORCE
	$(call handoff_hash,build/$(*D)/6_final.odb)

$(call handoff_files,$(HANDOFF_SETS),.odb): $(HANDOFF_DIR)/%.odb: $(HANDOFF_WORK)/%.odb.sum
	$(call handoff_copy,build/$(*D)/6_final.odb)

$(call handoff_sums,.v): $(HANDOFF_WORK)/%.v.sum: FORCE
	$(call handoff_hash,build/$(*D)/6_final.v)

$(call handoff_files,$(HANDOFF_SETS),.v): $(HANDOFF_DIR)/%.v: $(HANDOFF_WORK)/%.v.sum
	$(call handoff_copy,build/$(*D)/6_final.v)

# parasitics, one extraction under each corner's name
$(call handoff_sums,_slow.spef _typical.spef _fast.spef): $(HANDOFF_WORK)/%.spef.sum: FORCE
	$(call handoff_hash,build/$(*D)/6_final.spef $(HANDOFF_RCX_RULES))

$(call handoff_files,$(HANDOFF_SETS),_slow.spef _typical.spef _fast.spef): $(HANDOFF_DIR)/%.spef: $(HANDOFF_WORK)/%.spef.sum
	@$(call handoff_one_corner,$(HANDOFF_RCX_RULES))
	$(call handoff_copy,build/$(*D)/6_final.spef)

# LEF: the partitions' own abstract, and the top's with every used layer covered
$(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/%.sum,$(call handoff_files,$(HANDOFF_PARTITION_SETS),.lef)): \
  $(HANDOFF_WORK)/%.lef.sum: FORCE
	$(call handoff_hash,build/$*.lef)

$(call handoff_files,$(HANDOFF_PARTITION_SETS),.lef): $(HANDOFF_DIR)/%.lef: $(HANDOFF_WORK)/%.lef.sum
	$(call handoff_copy,build/$*.lef)

$(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/%.sum,$(call handoff_files,$(HANDOFF_TOP_SETS),.lef)): \
  $(HANDOFF_WORK)/%.lef.sum: FORCE
	$(call handoff_hash,build/$(*D)/6_final.odb flow/handoff_view.tcl flow/$(call handoff_level,$(*D))/setup.tcl $(COMMON_PNR))

$(call handoff_files,$(HANDOFF_TOP_SETS),.lef): $(HANDOFF_DIR)/%.lef: $(HANDOFF_WORK)/%.lef.sum
	$(handoff_start)
	BLOCK=$(*F) SOURCE=build/$(*D) OUT=$(@D) WORK=$(HANDOFF_WORK)/$(*D) VIEW=lef PARTITIONS= \
	  $(OPENROAD) flow/handoff_view.tcl > $(handoff_log).log 2>&1 || (tail -20 $(handoff_log).log; exit 1)
	$(handoff_record)

# Liberty, one corner a session, read back in OpenSTA on its own. The top's
# model takes its partitions' models of the same corner from their sets.
$(call handoff_sums,_slow.lib _typical.lib _fast.lib): $(HANDOFF_WORK)/%.lib.sum: FORCE \
  $$(call handoff_files,$$(HANDOFF_PARTITIONS_$$(*D)),_$$(call handoff_corner,$$(*F)).lib)
	$(call handoff_hash,build/$(*D)/6_final.odb build/$(*D)/6_final.spef constraints/$(call handoff_level,$(*D)).func.sdc \
	  /opt/signoff/sdc.tcl flow/handoff_view.tcl flow/handoff_check.tcl flow/$(call handoff_level,$(*D))/setup.tcl $(COMMON_PNR) \
	  $(call handoff_files,$(HANDOFF_PARTITIONS_$(*D)),_$(call handoff_corner,$(*F)).lib))

$(call handoff_files,$(HANDOFF_SETS),_slow.lib _typical.lib _fast.lib): $(HANDOFF_DIR)/%.lib: $(HANDOFF_WORK)/%.lib.sum | $(LIB_STAMP)
	$(handoff_start)
	BLOCK=$(call handoff_level,$(*D)) SOURCE=build/$(*D) OUT=$(@D) WORK=$(HANDOFF_WORK)/$(*D) VIEW=liberty \
	  CORNER=$(call handoff_corner,$(*F)) PARTITIONS="$(call handoff_partitions,$(*D))" \
	  $(OPENROAD) flow/handoff_view.tcl > $(handoff_log).log 2>&1 || (tail -20 $(handoff_log).log; exit 1)
	BLOCK=$(call handoff_level,$(*D)) CHECK=liberty LIBERTY=$@ ARCS=$(handoff_log).arcs WORK=$(HANDOFF_WORK)/$(*D) \
	  $(STA) flow/handoff_check.tcl > $(handoff_log).check 2>&1 || (tail -5 $(handoff_log).check; exit 1)
	$(handoff_record)

# the corners of each set's models against each other
$(foreach set,$(HANDOFF_SETS),$(HANDOFF_WORK)/$(set)/corners.rpt): $(HANDOFF_WORK)/%/corners.rpt: \
  $$(call handoff_files,$$*,_slow.lib _typical.lib _fast.lib)
	CHECK=corners ARCS="$(foreach corner,slow typical fast,$(corner) \
	  $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/%.arcs,$(call handoff_files,$*,_$(corner).lib)))" \
	  $(STA) flow/handoff_check.tcl > $@ 2>&1 || (tail -5 $@; exit 1)
	@tail -2 $@

# write_sdc names a lib cell by the library that holds it, and a partition's
# view has a library for each corner (ipe_bank_slow, ipe_bank_fast): the top's
# derates on its partitions' views would name the corners loaded when it was
# written, which no other corner has. They name the cell in any library,
# once.
define handoff_partition_cells
	sed -E -i 's#get_lib_cells \{(ipe_bank|ipe_decoder)_(slow|typical|fast)/#get_lib_cells {*/#' $@
	awk '!(/get_lib_cells \{\*\/ipe_/ && seen[$$0]++)' $@ > $@.tmp && mv $@.tmp $@
endef

# Constraints of each mode resolved on the final database, then read back
# without the sign-off tool's procedures on the handed-over netlist.
$(call handoff_sums,.func.sdc .shift.sdc): $(HANDOFF_WORK)/%.sdc.sum: FORCE \
  $$(call handoff_files,$$(HANDOFF_PARTITIONS_$$(*D)),_slow.lib _fast.lib)
	$(call handoff_hash,build/$(*D)/6_final.odb build/$(*D)/6_final.spef \
	  constraints/$(call handoff_level,$(*D))$(suffix $(*F)).sdc /opt/signoff/sdc.tcl flow/handoff_view.tcl flow/handoff_check.tcl \
	  flow/$(call handoff_level,$(*D))/setup.tcl $(COMMON_PNR) $(call handoff_files,$(HANDOFF_PARTITIONS_$(*D)),_slow.lib _fast.lib))

$(call handoff_files,$(HANDOFF_SETS),.func.sdc .shift.sdc): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/%.sdc.sum \
  $(HANDOFF_DIR)/$$(basename $$*).v | $(LIB_STAMP)
	$(handoff_start)
	BLOCK=$(call handoff_level,$(*D)) SOURCE=build/$(*D) OUT=$(@D) WORK=$(HANDOFF_WORK)/$(*D) VIEW=sdc \
	  MODE=$(subst .,,$(suffix $(*F))) PARTITIONS="$(call handoff_partitions,$(*D))" \
	  $(OPENROAD) flow/handoff_view.tcl > $(handoff_log).log 2>&1 || (tail -20 $(handoff_log).log; exit 1)
	$(handoff_partition_cells)
	BLOCK=$(call handoff_level,$(*D)) CHECK=sdc SDC=$@ NETLIST=$(HANDOFF_DIR)/$(basename $*).v WORK=$(HANDOFF_WORK)/$(*D) \
	  LIBERTY="$(call handoff_readback_libs,$(*D))" \
	  $(STA) flow/handoff_check.tcl > $(handoff_log).check 2>&1 || (tail -5 $(handoff_log).check; exit 1)
	@tail -1 $(handoff_log).check
	$(handoff_record)

# Each group writes the manifest of its own sets. Revision B lists the
# decoder too, whose revision A views it reuses.
handoff: $(call handoff_views,$(HANDOFF_SETS))
	$(call handoff_manifest,$(HANDOFF_SETS))

handoff-revA: $(call handoff_views,$(HANDOFF_SETS_revA))
	$(call handoff_manifest,$(HANDOFF_SETS_revA))

handoff-revB: $(call handoff_views,$(HANDOFF_SETS_revB))
	$(call handoff_manifest,$(HANDOFF_SETS_revB))

# Each check once on a bad input made at run time, where it must fail on its
# own item: a set with a view missing and one with a view empty, the mode's
# constraints as the flow reads them, constraints naming a pin or a port that
# is not there, a Liberty file cut short, models whose FF corner is the SS
# one, and extraction rules with two corners.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_SDC = BLOCK=ipe_bank CHECK=sdc NETLIST=$(HANDOFF_DIR)/ipe_bank/ipe_bank.v WORK=$(HANDOFF_BAD) \
  LIBERTY="$(call handoff_readback_libs,ipe_bank)" $(STA) flow/handoff_check.tcl

handoff-bad: $(call handoff_files,ipe_bank,.v .func.sdc _slow.lib) $(HANDOFF_WORK)/ipe_bank/corners.rpt | $(LIB_STAMP)
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/sets/ipe_bank $(HANDOFF_BAD)/sets/work/ipe_bank
	@for suffix in $(HANDOFF_SUFFIXES); do \
	  echo view > $(HANDOFF_BAD)/sets/ipe_bank/ipe_bank$$suffix; echo bad > $(HANDOFF_BAD)/sets/work/ipe_bank/ipe_bank$$suffix.run; \
	done
	@echo "== manifest, every view there"
	RUN=bad $(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/sets --out $(HANDOFF_BAD)/whole.rst ipe_bank
	@echo "== manifest, the FF Liberty missing"; \
	rm $(HANDOFF_BAD)/sets/ipe_bank/ipe_bank_fast.lib; \
	out=$$(RUN=bad $(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/sets --out $(HANDOFF_BAD)/missing.rst ipe_bank 2>&1); \
	status=$$?; echo "$$out"; \
	[ $$status -ne 0 ] && [ ! -e $(HANDOFF_BAD)/missing.rst ] && echo "$$out" | grep -q 'ipe_bank_fast.lib: missing$$'
	@echo "== manifest, the TT SPEF empty"; \
	echo view > $(HANDOFF_BAD)/sets/ipe_bank/ipe_bank_fast.lib; : > $(HANDOFF_BAD)/sets/ipe_bank/ipe_bank_typical.spef; \
	out=$$(RUN=bad $(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/sets --out $(HANDOFF_BAD)/empty.rst ipe_bank 2>&1); \
	status=$$?; echo "$$out"; \
	[ $$status -ne 0 ] && [ ! -e $(HANDOFF_BAD)/empty.rst ] && echo "$$out" | grep -q 'ipe_bank_typical.spef: empty$$'
	@echo "== SDC read-back, the functional constraints as the flow reads them"; \
	out=$$(SDC=constraints/ipe_bank.func.sdc $(HANDOFF_BAD_SDC) 2>&1); status=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL  constraints/ipe_bank.func.sdc sources a file'
	@echo "== SDC read-back, a reference pin that is not there"; \
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {no_such_/' $(HANDOFF_DIR)/ipe_bank/ipe_bank.func.sdc \
	  > $(HANDOFF_BAD)/ipe_bank.func.sdc; \
	out=$$(SDC=$(HANDOFF_BAD)/ipe_bank.func.sdc $(HANDOFF_BAD_SDC) 2>&1); status=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL  read_sdc $(HANDOFF_BAD)/ipe_bank.func.sdc: '
	@echo "== SDC read-back, a load on a port that is not there"; \
	{ cat $(HANDOFF_DIR)/ipe_bank/ipe_bank.func.sdc; echo 'set_load -pin_load 4.0000 [get_ports {no_such_port}]'; } \
	  > $(HANDOFF_BAD)/ipe_bank.port.sdc; \
	out=$$(SDC=$(HANDOFF_BAD)/ipe_bank.port.sdc $(HANDOFF_BAD_SDC) 2>&1); status=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL  read_sdc $(HANDOFF_BAD)/ipe_bank.port.sdc: Warning .*port 'no_such_port' not found"
	@echo "== Liberty read-back, the SS model cut short"; \
	head -c 100000 $(HANDOFF_DIR)/ipe_bank/ipe_bank_slow.lib > $(HANDOFF_BAD)/ipe_bank_slow.lib; \
	out=$$(BLOCK=ipe_bank CHECK=liberty LIBERTY=$(HANDOFF_BAD)/ipe_bank_slow.lib ARCS=$(HANDOFF_BAD)/ipe_bank_slow.arcs \
	  WORK=$(HANDOFF_BAD) $(STA) flow/handoff_check.tcl 2>&1); status=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL  read_liberty $(HANDOFF_BAD)/ipe_bank_slow.lib: '
	@echo "== corners, the FF arcs those of SS"; \
	arcs=$(HANDOFF_WORK)/ipe_bank/ipe_bank; \
	out=$$(CHECK=corners ARCS="slow $${arcs}_slow.lib.arcs typical $${arcs}_typical.lib.arcs fast $${arcs}_slow.lib.arcs" \
	  $(STA) flow/handoff_check.tcl 2>&1); status=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL  [0-9]* of [0-9]* arcs are not slower at slow than at typical and at typical than at fast'
	@echo "== SPEF, extraction rules with two corners"; \
	printf 'DensityRate 2 0 1\nDensityModel 0\nEND DensityModel 0\nDensityModel 1\nEND DensityModel 1\n' > $(HANDOFF_BAD)/two_corners.rules; \
	out=$$( ( $(call handoff_one_corner,$(HANDOFF_BAD)/two_corners.rules) ) 2>&1); status=$$?; \
	echo "$$out"; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q 'holds 2 extraction corners'
	@echo "every hand-off check failed on its bad input, as it must"
