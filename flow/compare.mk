# Layer comparison of revision B's GDS with revision A's

COMPARE_LEVELS := ipe_bank ipe_decoder ipe_top
COMPARE_THREADS ?= 4
COMPARE = $(PYTHON_EXE) scripts/compare_layers.py --threads $(COMPARE_THREADS)

# The decoder does not change in revision B, so its revision B GDS is
# revision A's own file, and no layer of it may differ.
REVB_GDS_ipe_bank := build/ipe_bank_revb/6_final.gds
REVB_GDS_ipe_decoder := build/ipe_decoder/6_final.gds
REVB_GDS_ipe_top := build/ipe_top_revb/6_final.gds
COMPARE_FLAGS_ipe_decoder := --identical

.PHONY: compare-layers compare-layers-bad

# Neither GDS is a prerequisite: the tables compare what is built, and the
# flow's pattern rules would take build/LEVEL_revb for a level of its own
# and run revision A's stages in it. The script fails on a missing file.
# Every level runs, so one report shows all failures.
compare-layers:
	@status=0; \
	$(foreach level,$(COMPARE_LEVELS),echo "== $(level)"; \
	  $(COMPARE) $(COMPARE_FLAGS_$(level)) build/$(level)/6_final.gds $(REVB_GDS_$(level)) $(level) \
	    runs/layers_$(level).rst || status=1;) \
	exit $$status

# Revision A's bank with one NAND2 moved east by one site and one inverter
# swapped to the next drive strength. A crash or a missing file also exits
# nonzero and would prove nothing, so the FAIL line must name layers below M1,
# Gate among them, and not M1.
compare-layers-bad:
	@mkdir -p build/checks
	$(PYTHON_EXE) tests/cases/bad_revb_gds.py build/ipe_bank/6_final.gds build/checks/ipe_bank_bad_revb.gds ipe_bank
	@if $(COMPARE) build/ipe_bank/6_final.gds build/checks/ipe_bank_bad_revb.gds ipe_bank build/checks/layers_bad.rst \
	  > build/checks/layers_bad.log 2>&1; then \
	  cat build/checks/layers_bad.log; echo "layer comparison passed on a bad revision B"; exit 1; \
	fi
	@cat build/checks/layers_bad.log
	@grep -q '^FAIL  layers below M1 differ: .*7/0 Gate drawing' build/checks/layers_bad.log \
	  && ! grep -q '^FAIL  layers below M1 differ: .*19/0 M1' build/checks/layers_bad.log \
	  || { echo "expected a failure on layers below M1 only"; exit 1; }
	@echo "layer comparison failed on the bad revision B, as it must"
