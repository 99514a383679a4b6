# Revision B of the overflow rule: the frozen rtl/ is copied and the ECO patch is applied to the copy

REVB_BUILD := build/revb
REVB_PATCH := eco/revb_edge_bins.patch
REVB_SOURCES := $(wildcard rtl/*.sv)

.PHONY: revb-rtl

revb-rtl: $(REVB_BUILD)/rtl.stamp

# The patch must apply exactly, so a later change to rtl/amt_hist.sv stops the build here.
$(REVB_BUILD)/rtl.stamp: $(REVB_SOURCES) $(REVB_PATCH)
	rm -rf $(REVB_BUILD)/rtl $@
	mkdir -p $(REVB_BUILD)
	cp -r rtl $(REVB_BUILD)/rtl
	patch -d $(REVB_BUILD) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(REVB_PATCH)
	touch $@
