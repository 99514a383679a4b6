# Flat timing of the top with its eight partitions, both corners in both modes, and the clock
# arrival at the partitions' pins

FLAT_TOP_OUT ?= build/signoff/amt_top
FLAT_PORT_OUT ?= build/signoff/amt_port
FLAT_REPORTS ?= build/flat_timing
FLAT_THREADS ?= 4
FLAT_NO_PARASITICS ?= 0
STA ?= sta

.PHONY: check-flat-timing

# Every corner and mode runs, and the target fails after the last if any one failed.
check-flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT_REPORTS)/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_PORT_OUT=$(FLAT_PORT_OUT) \
	      FLAT_REPORTS=$(FLAT_REPORTS) FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) \
	      $(STA) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 \
	      || failed="$$failed $$mode/$$corner"; \
	    grep -E '^(# PARASITICS|Error|FAIL|link|parasitics|clock gates|crpr|slack|port registers|flat_timing)' $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-flat-timing: failed in$$failed"; exit 1; fi; \
	if [ "$(FLAT_NO_PARASITICS)" = 1 ]; then echo "check-flat-timing: passed WITHOUT PARASITICS, which is no timing result"; \
	else echo "check-flat-timing: every corner and mode passed"; fi

# Clock arrival at the partitions' clk pins and the column's registers of the final top, with one
# corner loaded in each session
ARRIVAL_TOP ?= build/amt_top
ARRIVAL_PORT_VIEWS ?= build/amt_port/views
ARRIVAL_REPORTS ?= build/clock_arrival
ARRIVAL_THREADS ?= 2

.PHONY: clock-arrival

clock-arrival:
	@mkdir -p $(ARRIVAL_REPORTS)
	@failed=""; \
	for corner in slow typ fast; do \
	  log=$(ARRIVAL_REPORTS)/$$corner.log; \
	  ARRIVAL_CORNER=$$corner TOP_BUILD=$(abspath $(ARRIVAL_TOP)) PORT_VIEWS=$(abspath $(ARRIVAL_PORT_VIEWS)) \
	    openroad -exit -no_init -threads $(ARRIVAL_THREADS) scripts/clock_arrival.tcl > $$log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -E '^(FAIL|Error|slow|typ|fast|clock_arrival)' $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-arrival: failed at$$failed, logs in $(ARRIVAL_REPORTS)"; exit 1; fi

# Clock gates of the final partition: setup at SS and hold at FF at every gate's enable, and the
# lane-state loop's setup slack (scripts/gate_enables.tcl)
GATE_PORT_BUILD ?= build/amt_port
GATE_THREADS ?= 2

.PHONY: gate-enables

gate-enables:
	@log=$(abspath $(GATE_PORT_BUILD))/gate_enables.log; \
	GATE_PORT_BUILD=$(abspath $(GATE_PORT_BUILD)) openroad -exit -no_init -threads $(GATE_THREADS) \
	  scripts/gate_enables.tcl > $$log 2>&1; rc=$$?; \
	grep -vE '^\[(INFO|WARNING)' $$log; exit $$rc
