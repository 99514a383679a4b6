# Sign-off from a clean checkout: the partition and the top to GDS, signoff on each level, then the
# project's own checks. Every step runs even where an earlier one failed, so that one run lists every
# failure; the target fails on any failure that signoff/pending does not list.

SIGNOFF_JOBS ?= 8
SIGNOFF_FAILED := build/signoff.failed

# one step: its label, then its command
define signoff_step
	@echo "== $(1)"
	$(2) || echo "$(1)" >> $(SIGNOFF_FAILED)
endef

.PHONY: signoff
signoff:
	@mkdir -p build
	@rm -f $(SIGNOFF_FAILED)
	$(call signoff_step,amt_port to GDS and views,$(MAKE) port-views)
	$(call signoff_step,signoff amt_port,signoff run signoff/amt_port.toml -j $(SIGNOFF_JOBS))
	$(call signoff_step,amt_top to GDS,$(MAKE) amt_top-final)
	$(call signoff_step,signoff amt_top,signoff run signoff/amt_top.toml -j $(SIGNOFF_JOBS))
	$(call signoff_step,floorplan amt_port,CHECK_LEVEL=amt_port CHECK_ODB=build/amt_port/final.odb openroad -exit -no_init scripts/check_floorplan.tcl)
	$(call signoff_step,floorplan amt_top,CHECK_LEVEL=amt_top CHECK_ODB=build/amt_top/final.odb openroad -exit -no_init scripts/check_floorplan.tcl)
	$(call signoff_step,scan shift amt_port,./scripts/own_check.sh check-scan-amt_port $(MAKE) check-scan-amt_port)
	$(call signoff_step,scan shift amt_top,./scripts/own_check.sh check-scan-amt_top $(MAKE) check-scan-amt_top)
	$(call signoff_step,reset without unknowns,./scripts/own_check.sh check-reset-x $(MAKE) check-reset-x)
	$(call signoff_step,ring depth guard,./scripts/own_check.sh check-ref-depth $(MAKE) check-ref-depth)
	$(call signoff_step,lock counter saturation,./scripts/own_check.sh check-lock-counters $(MAKE) check-lock-counters)
	$(call signoff_step,flat timing,./scripts/own_check.sh check-flat-timing $(MAKE) check-flat-timing)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every level and own check passed, or is listed in signoff/pending"
