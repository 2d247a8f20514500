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
