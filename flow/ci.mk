# Landing checks: the reference model and the own RTL checks, the bench with its coverage and
# mutants, revision B's bench, the partition through placement with its early sign-off and
# floorplan check, and the top's early sign-off

CI_OUT := build/signoff-ci
CI_JOBS ?= 6

.PHONY: ci ci-model ci-function ci-layout ci-top-function ci-port-function ci-revb-function ci-checks

ci:
	$(MAKE) -j3 ci-model ci-checks ci-function ci-layout
	@echo "ci: every landing check passed"

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_eco_patch.py tests/test_early_view.py

# The RTL checks that sign-off does not make: the ring depth's guard, the lock counters'
# saturation, and every lane's histogram base, overflow counter and out-of-span counter over
# four runs
ci-checks:
	./scripts/own_check.sh check-ref-depth $(MAKE) check-ref-depth
	./scripts/own_check.sh check-lock-counters $(MAKE) check-lock-counters
	./scripts/own_check.sh check-lane-runs $(MAKE) check-lane-runs

ci-function: ci-top-function ci-port-function ci-revb-function

ci-top-function:
	signoff run signoff/amt_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/amt_top

# The partition is tested where it stands in the top's bench, and the top's mutants are
# drawn over the partition's modules too, so the partition's own run leaves mutants out.
ci-port-function: ci-top-function
	signoff run signoff/amt_port.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/amt_port

# Revision B of the overflow rule runs the same bench with its edge-bin run on the patched copy
# of rtl/, after revision A's runs so that the two benches don't share the cores.
ci-revb-function: revb-rtl ci-port-function
	signoff run signoff/amt_top_revb.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/amt_top_revb
	signoff run signoff/amt_port_revb.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/amt_port_revb

# The top is placed on the placed partition's views, in a build folder of its own.
CI_TOP_BUILD := build/amt_top_early
CI_TOP_VIEWS := build/amt_port/placed_views

ci-layout: port-place port-placed-views
	signoff run signoff/amt_port.toml --early build/amt_port/8_detail_place.odb --out $(CI_OUT)/amt_port.early
	$(MAKE) amt_port-check amt_top-place TOP_BUILD=$(CI_TOP_BUILD) TOP_PORT_VIEWS=$(CI_TOP_VIEWS)
	signoff run signoff/amt_top.toml --early $(CI_TOP_BUILD)/placed.odb -D port_views=$(CI_TOP_VIEWS) \
	  -D top_build=$(CI_TOP_BUILD) --out $(CI_OUT)/amt_top.early
	$(MAKE) amt_top-check TOP_BUILD=$(CI_TOP_BUILD) TOP_PORT_VIEWS=$(CI_TOP_VIEWS)
