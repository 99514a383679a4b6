# Sign-off of both revisions at both levels from a clean checkout, with the project's own checks

SIGNOFF_STEPS := build/signoff-steps
SIGNOFF_MAKE = $(MAKE) -j1 --no-print-directory
TOP_BUILD_REVB := build/revb/amt_top
PORT_VIEWS_REVB := build/revb/amt_port/views

# Thread budget
# The steps run in four lanes, one step at a time in each, so that make -j never takes more than
# 15 cores: the partition build at 8 beside the RTL lane at 4, then the top's build at 6 beside
# two lanes at 4, and the floorplan lane at 1. The partition's routing stages fix their own 6
# threads, the top's route and repair stages their own 6.
SIGNOFF_PORT_THREADS := 8
SIGNOFF_TOP_THREADS := 6
SIGNOFF_THREADS := 4

# make signoff RELEASE=1 runs the four sign-off runs with the release bars (signoff run --release),
# under which an item listed in signoff/pending fails too. RECORD=1 writes each run's main figures
# into runs/signoff.csv (signoff run --record), after a change that moves them.
SIGNOFF_RUN = signoff run $(1) -j $(SIGNOFF_THREADS)$(if $(filter 1,$(RELEASE)), --release)$(if $(filter 1,$(RECORD)), --record)

# One step: its folder of logs and results, its name, the steps whose products it needs and its
# command, with its output in FOLDER/NAME.log. A step whose inputs failed is not run and counts as
# failed.
define release_step
	@need=`for step in $(3); do [ -f $(1)/$$step.done ] || echo $$step; done`; \
	if [ -n "$$need" ]; then \
	  echo "SKIP  $(2): needs" $$need | tee $(1)/$(2).failed; \
	else \
	  echo "start $(2) at `date +%H:%M`"; \
	  if ( $(4) ) > $(1)/$(2).log 2>&1; then \
	    touch $(1)/$(2).done; echo "done  $(2) at `date +%H:%M`: `tail -n 1 $(1)/$(2).log`"; \
	  else \
	    echo "FAIL  $(2) at `date +%H:%M`, see $(1)/$(2).log" | tee $(1)/$(2).failed; \
	    tail -n 15 $(1)/$(2).log; \
	  fi; \
	fi
endef
signoff_step = $(call release_step,$(SIGNOFF_STEPS),$(1),$(2),$(3))

# The verdict of a list of steps: the folder, the steps and the target's name
define release_verdict
	@failed=0; for step in $(2); do \
	  if [ -f $(1)/$$step.done ]; then echo "done    $$step"; \
	  else echo "FAILED  $$step"; failed=`expr $$failed + 1`; fi; \
	done; \
	if [ $$failed != 0 ]; then echo "$(3): $$failed of $(words $(2)) steps failed, logs in $(1)"; exit 1; fi
endef

OWN_CHECK := ./scripts/own_check.sh

.PHONY: signoff-start
signoff-start:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)

# partition lane: revision A's partition, then revision B's ECO, both revision B sign-offs and
# revision B's own checks
.PHONY: signoff-port-build signoff-revb-eco signoff-run-port-revb signoff-run-top-revb
.PHONY: signoff-scan-port-revb signoff-scan-top-revb signoff-flat-timing-revb

signoff-port-build: | signoff-start
	$(call signoff_step,port-build,,PORT_THREADS=$(SIGNOFF_PORT_THREADS) NUM_CORES=$(SIGNOFF_PORT_THREADS) \
	  $(SIGNOFF_MAKE) port-final)

signoff-revb-eco: | signoff-port-build signoff-revb-synth
	$(call signoff_step,revb-eco,port-build revb-synth,$(SIGNOFF_MAKE) port-eco-revb REVB_THREADS=$(SIGNOFF_THREADS))

signoff-run-port-revb: | signoff-revb-eco
	$(call signoff_step,run-port-revb,revb-eco,$(call SIGNOFF_RUN,signoff/amt_port_revb.toml))

signoff-scan-port-revb: | signoff-run-port-revb
	$(call signoff_step,scan-port-revb,revb-eco,$(OWN_CHECK) check-scan-amt_port-revb $(SIGNOFF_MAKE) \
	  check-scan-amt_port SCAN_PORT_DB=build/revb/amt_port/final.odb CHECKS_OUT=build/checks/revb)

# The top's check of levels reads the partition's finished run.
signoff-run-top-revb: | signoff-scan-port-revb signoff-revb-top
	$(call signoff_step,run-top-revb,revb-eco revb-top,$(call SIGNOFF_RUN,signoff/amt_top_revb.toml))

# RTL lane: revision B's synthesis and the RTL checks while the partition builds, then the tops
.PHONY: signoff-revb-synth signoff-reset-x signoff-ref-depth signoff-lock-counters signoff-lane-runs
.PHONY: signoff-port-views signoff-top-build signoff-revb-top

signoff-revb-synth: | signoff-start
	$(call signoff_step,revb-synth,,NUM_CORES=$(SIGNOFF_THREADS) $(SIGNOFF_MAKE) port-synth-revb)

signoff-reset-x: | signoff-revb-synth
	$(call signoff_step,reset-x,,$(OWN_CHECK) check-reset-x $(SIGNOFF_MAKE) check-reset-x)

signoff-ref-depth: | signoff-reset-x
	$(call signoff_step,ref-depth,,$(OWN_CHECK) check-ref-depth $(SIGNOFF_MAKE) check-ref-depth)

signoff-lock-counters: | signoff-ref-depth
	$(call signoff_step,lock-counters,,$(OWN_CHECK) check-lock-counters $(SIGNOFF_MAKE) check-lock-counters)

signoff-lane-runs: | signoff-lock-counters
	$(call signoff_step,lane-runs,,$(OWN_CHECK) check-lane-runs $(SIGNOFF_MAKE) check-lane-runs)

signoff-port-views: | signoff-lane-runs signoff-port-build
	$(call signoff_step,port-views,port-build,PORT_THREADS=$(SIGNOFF_THREADS) $(SIGNOFF_MAKE) port-views)

signoff-top-build: | signoff-port-views
	$(call signoff_step,top-build,port-views,$(SIGNOFF_MAKE) amt_top-final TOP_THREADS=$(SIGNOFF_TOP_THREADS))

# Revision B's top keeps revision A's netlist and placement, as its sign-off's [frozen] table
# demands: revision B's own target copies revision A's repaired top and netlist and runs only the
# final stage, on revision B's partition views.
signoff-revb-top: | signoff-top-build signoff-revb-eco
	$(call signoff_step,revb-top,top-build revb-eco,$(SIGNOFF_MAKE) amt_top-revb REVB_THREADS=$(SIGNOFF_THREADS))

# sign-off lane: revision A's sign-off runs and its own checks on its layouts
.PHONY: signoff-run-port signoff-scan-port signoff-run-top signoff-scan-top signoff-flat-timing

signoff-run-port: | signoff-port-build
	$(call signoff_step,run-port,port-build,$(call SIGNOFF_RUN,signoff/amt_port.toml))

signoff-scan-port: | signoff-run-port
	$(call signoff_step,scan-port,port-build,$(OWN_CHECK) check-scan-amt_port $(SIGNOFF_MAKE) check-scan-amt_port)

signoff-run-top: | signoff-scan-port signoff-top-build
	$(call signoff_step,run-top,port-views top-build,$(call SIGNOFF_RUN,signoff/amt_top.toml))

signoff-scan-top: | signoff-run-top
	$(call signoff_step,scan-top,port-build top-build,$(OWN_CHECK) check-scan-amt_top $(SIGNOFF_MAKE) check-scan-amt_top)

# Flat timing reads the netlists and parasitics that the two sign-off runs leave, and fails
# by itself where one is missing.
signoff-flat-timing: | signoff-scan-top
	$(call signoff_step,flat-timing,port-build top-build,$(OWN_CHECK) check-flat-timing $(SIGNOFF_MAKE) check-flat-timing \
	  FLAT_THREADS=$(SIGNOFF_THREADS))

signoff-scan-top-revb: | signoff-run-top-revb
	$(call signoff_step,scan-top-revb,revb-eco revb-top,$(OWN_CHECK) check-scan-amt_top-revb $(SIGNOFF_MAKE) \
	  check-scan-amt_top SCAN_PORT_DB=build/revb/amt_port/final.odb SCAN_TOP_DB=$(TOP_BUILD_REVB)/final.odb \
	  CHECKS_OUT=build/checks/revb)

# Revision A's flat timing runs first, so that two flat sessions never share the memory.
signoff-flat-timing-revb: | signoff-scan-top-revb signoff-flat-timing
	$(call signoff_step,flat-timing-revb,revb-eco revb-top,$(OWN_CHECK) check-flat-timing-revb $(SIGNOFF_MAKE) check-flat-timing \
	  FLAT_THREADS=$(SIGNOFF_THREADS) FLAT_TOP_OUT=build/signoff/amt_top_revb FLAT_PORT_OUT=build/signoff/amt_port_revb \
	  FLAT_REPORTS=build/flat_timing/revb)

# floorplan lane, one thread
.PHONY: signoff-floorplan-port signoff-floorplan-top signoff-floorplan-port-revb signoff-floorplan-top-revb
FLOORPLAN_CHECK = CHECK_LEVEL=$(1) CHECK_ODB=$(2) openroad -exit -no_init scripts/check_floorplan.tcl

signoff-floorplan-port: | signoff-port-build
	$(call signoff_step,floorplan-port,port-build,$(call FLOORPLAN_CHECK,amt_port,build/amt_port/final.odb))

signoff-floorplan-top: | signoff-floorplan-port signoff-top-build
	$(call signoff_step,floorplan-top,top-build,$(call FLOORPLAN_CHECK,amt_top,build/amt_top/final.odb))

signoff-floorplan-port-revb: | signoff-floorplan-top signoff-revb-eco
	$(call signoff_step,floorplan-port-revb,revb-eco,$(call FLOORPLAN_CHECK,amt_port,build/revb/amt_port/final.odb))

signoff-floorplan-top-revb: | signoff-floorplan-port-revb signoff-revb-top
	$(call signoff_step,floorplan-top-revb,revb-top,$(call FLOORPLAN_CHECK,amt_top,$(TOP_BUILD_REVB)/final.odb))

# verdict
# Every step runs even where another one failed, so that one run lists every failure. An own check
# or a sign-off run whose misses are all listed in signoff/pending ends well, so the target fails
# on any other failure.
SIGNOFF_ALL := port-build revb-eco run-port-revb run-top-revb \
  revb-synth reset-x ref-depth lock-counters lane-runs port-views top-build revb-top \
  run-port scan-port run-top scan-top flat-timing scan-port-revb scan-top-revb flat-timing-revb \
  floorplan-port floorplan-top floorplan-port-revb floorplan-top-revb

.PHONY: signoff
signoff: $(addprefix signoff-,$(SIGNOFF_ALL))
	$(call release_verdict,$(SIGNOFF_STEPS),$(SIGNOFF_ALL),signoff)
	@echo "signoff: every step passed, or its misses are listed in signoff/pending"

# The record of a run: its steps' times and the four reports' figures, from the console output of
# make signoff saved in SIGNOFF_LOG
.PHONY: signoff-summary
signoff-summary:
	@test -n "$(SIGNOFF_LOG)" || { echo "signoff-summary: give SIGNOFF_LOG, the saved output of make signoff"; exit 1; }
	python3 scripts/signoff_summary.py $(SIGNOFF_LOG) build $(SIGNOFF_ALL)

# Partition power by unit, cell class and register group, from a sign-off run's power and
# activity folders
POWER_RUN ?= build/signoff/amt_port

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)
