# Layout targets of each level's final database

LAYOUT_STAGE ?= 6_final
LAYOUT_LEVELS := ipe_bank ipe_decoder ipe_top
LAYOUT_CHECK = $(OPENROAD) scripts/check_layout.tcl

.PHONY: check-layout check-layout-bad

# every level runs, so one report shows all failures
check-layout: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/$(LAYOUT_STAGE).odb build/$(level)/3_place.odb)
	@status=0; \
	for level in $(LAYOUT_LEVELS); do \
	  echo "== $$level"; \
	  BLOCK=$$level STAGE=$(LAYOUT_STAGE) $(LAYOUT_CHECK) || status=1; \
	done; \
	exit $$status

# Each defect must fail on its own item, so the FAIL lines are matched too: a
# crash or a missing database also exits nonzero and would prove nothing.
check-layout-bad: build/ipe_top/$(LAYOUT_STAGE).odb build/ipe_top/3_place.odb \
  build/ipe_bank/$(LAYOUT_STAGE).odb build/ipe_bank/3_place.odb
	@echo "== ipe_top, east bank column moved east"; \
	out=$$(BLOCK=ipe_top STAGE=$(LAYOUT_STAGE) DEFECT=channel $(LAYOUT_CHECK) 2>&1); status=$$?; \
	echo "$$out" | grep -E '^(defect|FAIL|[0-9]+ failed)'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL  channel between u_bank0 and u_bank2 20.00 um'
	@echo "== ipe_bank, a wire on M6 in the band and on M7"; \
	out=$$(BLOCK=ipe_bank STAGE=$(LAYOUT_STAGE) DEFECT=metal $(LAYOUT_CHECK) 2>&1); status=$$?; \
	echo "$$out" | grep -E '^(defect|FAIL|[0-9]+ failed)'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL  .* routed signal nets: .* highest M7, [1-9][0-9]* above M6 such as layout_check_defect' \
	  && echo "$$out" | grep -q '^FAIL  .* routed signal nets: [1-9][0-9]* M6 shapes in the band such as layout_check_defect'
	@echo "layout check failed on both bad inputs, as it must"
