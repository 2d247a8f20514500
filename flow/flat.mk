# Flat timing of the whole hierarchy

FLAT_INPUT ?= build
FLAT_OUT ?= build/flat
FLAT_LEVELS := ipe_top ipe_decoder ipe_bank
FLAT_FILES := $(foreach level,$(FLAT_LEVELS),$(FLAT_INPUT)/$(level)/6_final.v $(FLAT_INPUT)/$(level)/6_final.spef)

.PHONY: flat-timing flat-timing-bad

# The finishing stage writes the netlist and SPEF beside the final database.
build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

flat-timing: $(FLAT_FILES) scripts/flat_timing.sh scripts/flat_timing.tcl constraints/ipe_top.func.sdc \
  constraints/ipe_top.shift.sdc | $(LIB_STAMP)
	INPUT=$(FLAT_INPUT) OUT=$(FLAT_OUT) scripts/flat_timing.sh

# The same check on the bank's SPEF with nets cut out and on a hierarchy
# without the decoder's netlist, where it must fail.
flat-timing-bad: $(FLAT_FILES) | $(LIB_STAMP)
	INPUT=$(FLAT_INPUT) OUT=$(FLAT_OUT)_bad scripts/flat_timing.sh bad
