# Hand-off views of both revisions at both levels from the final databases, and their read-back

HANDOFF_MAKE = $(MAKE) -j1 --no-print-directory
HANDOFF_THREADS := 4
HANDOFF_OUT := build/handoff
HANDOFF_STEPS := $(HANDOFF_OUT)/steps
handoff_step = $(call release_step,$(HANDOFF_STEPS),$(1),$(2),$(3))

# Each folder's final database, DEF, GDS and SPEF stay as they are (-o), so that the hand-off never
# builds a layout of its own.
HANDOFF_FINAL = $(foreach suffix,odb def gds spef,$(1)/final.$(suffix))
handoff_keep = $(addprefix -o ,$(call HANDOFF_FINAL,$(1)))
handoff_need = for file in $(call HANDOFF_FINAL,$(1)); do \
  [ -s $$file ] || { echo "$$file is missing, so make signoff must build it first"; exit 1; }; done

.PHONY: handoff-start
handoff-start:
	@rm -rf $(HANDOFF_STEPS)
	@mkdir -p $(HANDOFF_STEPS)

# views
# Revision A and revision B run in two lanes side by side, each one step at a time at 4 threads.
.PHONY: handoff-views-port handoff-views-top handoff-views-port-revb handoff-views-top-revb

handoff-views-port: | handoff-start
	$(call handoff_step,views-port,,$(call handoff_need,build/amt_port) && \
	  PORT_THREADS=$(HANDOFF_THREADS) $(HANDOFF_MAKE) port-views $(call handoff_keep,build/amt_port))

handoff-views-top: | handoff-views-port
	$(call handoff_step,views-top,views-port,$(call handoff_need,build/amt_top) && \
	  $(HANDOFF_MAKE) amt_top-views TOP_THREADS=$(HANDOFF_THREADS) $(call handoff_keep,build/amt_top) \
	  $(call handoff_keep,build/amt_port))

handoff-views-port-revb: | handoff-start
	$(call handoff_step,views-port-revb,,$(call handoff_need,build/revb/amt_port) && \
	  $(HANDOFF_MAKE) port-views-revb REVB_THREADS=$(HANDOFF_THREADS) $(call handoff_keep,build/revb/amt_port))

handoff-views-top-revb: | handoff-views-port-revb
	$(call handoff_step,views-top-revb,views-port-revb,$(call handoff_need,$(TOP_BUILD_REVB)) && \
	  $(HANDOFF_MAKE) amt_top-views TOP_THREADS=$(HANDOFF_THREADS) TOP_BUILD=$(TOP_BUILD_REVB) \
	  TOP_PORT_VIEWS=$(PORT_VIEWS_REVB) $(call handoff_keep,$(TOP_BUILD_REVB)) $(call handoff_keep,build/revb/amt_port))

# pin table
# The committed table of the top's signal pins is written from revision A's hand-off LEF, or
# from the final DEF with PIN_VIEWS=build/amt_top/final.def. PIN_RUN names the run whose views
# were read, for the table's head.
PIN_TABLE := doc/amt_top_pins.csv
PIN_VIEWS ?= build/amt_top/views/amt_top.lef
PIN_PORT_LEF ?= build/amt_port/views/amt_port.lef
pin_table = PIN_ACTION=$(1) PIN_VIEWS=$(2) PIN_TABLE=$(PIN_TABLE) PIN_PORT_LEF=$(PIN_PORT_LEF) PIN_RUN=$(PIN_RUN) \
  openroad -no_init -exit scripts/pin_table.tcl

.PHONY: pin-table check-pin-table

pin-table:
	@test -n "$(PIN_RUN)" || { echo "pin-table: give PIN_RUN, the run whose views are read"; exit 1; }
	$(call pin_table,write,$(PIN_VIEWS))

check-pin-table:
	$(call pin_table,check,$(PIN_VIEWS))

# read-back
# The netlist, SPEF, SDC and, in the top, the partition's Liberty are timed in sta in each mode
# and held to the final stage's slacks, the LEF and Liberty are read in OpenROAD against the final
# DEF, and the GDS in KLayout. The top's LEF is also held to the committed pin table, which both
# revisions share. Every reading runs, and the step fails after the last if any failed.
# handoff_pins: level, views, log folder
handoff_pins = $(if $(filter amt_top,$(1)),$(call pin_table,check,$(2)/amt_top.lef) > $(3)/pins.log 2>&1 \
  || failed="$$failed pins";)
# handoff_read: name, level, views, build folder, partition views (for the top)
handoff_read = mkdir -p $(HANDOFF_OUT)/$(1) && failed="" && \
  for mode in func shift; do \
    READ_LEVEL=$(2) READ_VIEWS=$(3) READ_PORT_VIEWS=$(5) READ_MODE=$$mode READ_SUMMARY=$(4)/reports/final_summary.txt \
      sta -no_splash -exit scripts/read_back/timing.tcl > $(HANDOFF_OUT)/$(1)/timing_$$mode.log 2>&1 \
      || failed="$$failed timing_$$mode"; \
  done; \
  READ_LEVEL=$(2) READ_VIEWS=$(3) READ_PORT_VIEWS=$(5) READ_DEF=$(4)/final.def \
    openroad -no_init -exit scripts/read_back/layout.tcl > $(HANDOFF_OUT)/$(1)/layout.log 2>&1 || failed="$$failed layout"; \
  $(PYTHON_EXE) scripts/read_back/gds.py --level $(2) --gds $(3)/final.gds --def $(4)/final.def \
    > $(HANDOFF_OUT)/$(1)/gds.log 2>&1 || failed="$$failed gds"; \
  $(call handoff_pins,$(2),$(3),$(HANDOFF_OUT)/$(1)) \
  grep -h -E '^(FAIL|Error|read_back|final stage|slack|outline|pins)' $(HANDOFF_OUT)/$(1)/*.log; \
  if [ -n "$$failed" ]; then echo "read-back of $(1) failed in$$failed, logs in $(HANDOFF_OUT)/$(1)"; exit 1; fi; \
  echo "read-back of $(1): every view read"

.PHONY: handoff-read-port handoff-read-top handoff-read-port-revb handoff-read-top-revb

handoff-read-port: | handoff-views-top
	$(call handoff_step,read-port,views-port,$(call handoff_read,amt_port,amt_port,build/amt_port/views,build/amt_port,))

handoff-read-top: | handoff-read-port
	$(call handoff_step,read-top,views-port views-top,$(call handoff_read,amt_top,amt_top,build/amt_top/views,build/amt_top,build/amt_port/views))

handoff-read-port-revb: | handoff-views-top-revb
	$(call handoff_step,read-port-revb,views-port-revb,$(call handoff_read,amt_port_revb,amt_port,$(PORT_VIEWS_REVB),build/revb/amt_port,))

handoff-read-top-revb: | handoff-read-port-revb
	$(call handoff_step,read-top-revb,views-port-revb views-top-revb,$(call handoff_read,amt_top_revb,amt_top,$(TOP_BUILD_REVB)/views,$(TOP_BUILD_REVB),$(PORT_VIEWS_REVB)))

# verdict
# As in make signoff, every step runs even where another one failed.
HANDOFF_ALL := views-port views-top read-port read-top views-port-revb views-top-revb read-port-revb read-top-revb

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_ALL))
	$(call release_verdict,$(HANDOFF_STEPS),$(HANDOFF_ALL),handoff)
	@echo "handoff: the views of both revisions at both levels are written and read back"
