# Port partition: ORFS synthesis, then the project's own OpenROAD stages. Each stage runs again
# when the content of one of its inputs changes, which the md5 stamps under sums/ track.

PORT_BUILD := build/amt_port
PORT_FLOW := flow/amt_port
PORT_ORFS := $(abspath $(PORT_BUILD))/orfs
PORT_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/amt_port.json)
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD ?= openroad

PORT_SUM = $(patsubst %,$(PORT_BUILD)/sums/%.md5,$(1))
PORT_SESSION = $(call PORT_SUM,$(PORT_FLOW)/session.tcl $(PORT_FLOW)/func.sdc)

# Run one OpenROAD stage with its log under logs/, and show the log's end if it fails.
define port_stage
	@mkdir -p $(PORT_BUILD)/logs
	rm -f $@
	PORT_BUILD=$(PORT_BUILD) $(OPENROAD) -no_init -exit $(PORT_FLOW)/$(1).tcl > $(PORT_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PORT_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: port-force
port-force:

$(PORT_BUILD)/sums/%.md5: % port-force
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# Synthesis reads the design description's file list, which is kept in a file of its own that
# changes only with the list, since the description's bench runs have no bearing on it.
PORT_FILE_LIST := $(PORT_BUILD)/design_files.txt
$(PORT_FILE_LIST): port-force
	@mkdir -p $(dir $@)
	@echo '$(PORT_SOURCES)' | cmp -s - $@ || echo '$(PORT_SOURCES)' > $@

# synthesis
$(PORT_BUILD)/synth.v: $(PORT_FILE_LIST) $(call PORT_SUM,$(PORT_SOURCES) $(PORT_FLOW)/config.mk $(PORT_FLOW)/func.sdc)
	@mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	rm -rf $(PORT_ORFS) $@
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PORT_FLOW)/config.mk) WORK_HOME=$(PORT_ORFS) \
	  DONT_USE_CELLS='$(PORT_DONT_USE)' synth > $(PORT_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(PORT_BUILD)/logs/1_synth.log; exit 1; }
	cp $(PORT_ORFS)/reports/asap7/amt_port/base/synth_stat.txt $(PORT_BUILD)/reports/1_synth_stat.txt
	cp $(PORT_ORFS)/results/asap7/amt_port/base/1_2_yosys.v $@

# floorplan, taps, power grid and scan flops
$(PORT_BUILD)/2_floorplan.odb: $(call PORT_SUM,$(PORT_BUILD)/synth.v $(PORT_FLOW)/floorplan.tcl \
  $(PORT_FLOW)/shift_check.tcl $(PORT_FLOW)/shift.sdc) $(PORT_SESSION)
	$(call port_stage,shift_check)
	$(call port_stage,floorplan)

$(PORT_BUILD)/3_tap.odb: $(call PORT_SUM,$(PORT_BUILD)/2_floorplan.odb $(PORT_FLOW)/tap.tcl) $(PORT_SESSION)
	$(call port_stage,tap)

$(PORT_BUILD)/4_pdn.odb: $(call PORT_SUM,$(PORT_BUILD)/3_tap.odb $(PORT_FLOW)/pdn.tcl) $(PORT_SESSION)
	$(call port_stage,pdn)

$(PORT_BUILD)/5_scan_swap.odb: $(call PORT_SUM,$(PORT_BUILD)/4_pdn.odb $(PORT_FLOW)/scan_swap.tcl) $(PORT_SESSION)
	$(call port_stage,scan_swap)

# placement, scan chains, repair
$(PORT_BUILD)/6_global_place.odb: $(call PORT_SUM,$(PORT_BUILD)/5_scan_swap.odb $(PORT_FLOW)/global_place.tcl) $(PORT_SESSION)
	$(call port_stage,global_place)

$(PORT_BUILD)/7_scan_stitch.odb: $(call PORT_SUM,$(PORT_BUILD)/6_global_place.odb $(PORT_FLOW)/scan_stitch.tcl) $(PORT_SESSION)
	$(call port_stage,scan_stitch)

$(PORT_BUILD)/8_detail_place.odb: $(call PORT_SUM,$(PORT_BUILD)/7_scan_stitch.odb $(PORT_FLOW)/detail_place.tcl \
  $(PORT_FLOW)/columns.tcl $(PORT_FLOW)/scan_enable_tree.tcl) $(PORT_SESSION)
	$(call port_stage,detail_place)

# clock tree, and setup and hold repair on it
$(PORT_BUILD)/9_cts.odb: $(call PORT_SUM,$(PORT_BUILD)/8_detail_place.odb $(PORT_FLOW)/cts.tcl $(PORT_FLOW)/two_corners.tcl \
  $(PORT_FLOW)/columns.tcl $(PORT_FLOW)/scan_order.tcl) $(PORT_SESSION)
	$(call port_stage,cts)

# global routing with repair on its parasitics, then detailed routing
$(PORT_BUILD)/10_global_route.odb: $(call PORT_SUM,$(PORT_BUILD)/9_cts.odb $(PORT_FLOW)/global_route.tcl \
  $(PORT_FLOW)/two_corners.tcl $(PORT_FLOW)/hold_report.tcl $(PORT_FLOW)/port_paths.tcl $(PORT_FLOW)/columns.tcl $(PORT_FLOW)/scan_enable_tree.tcl) $(PORT_SESSION)
	$(call port_stage,global_route)

$(PORT_BUILD)/10_detail_route.odb: $(call PORT_SUM,$(PORT_BUILD)/10_global_route.odb $(PORT_FLOW)/route.tcl \
  $(PORT_FLOW)/two_corners.tcl) $(PORT_SESSION)
	$(call port_stage,route)

# slew, setup and hold repair on the extracted routed database, then the detailed route of the
# changed nets and filler cells, each route attempt in a session of its own. An attempt that ends
# with status 3 names nets for the next one.
PORT_ECO_ROUTE_ATTEMPTS := 4
$(PORT_BUILD)/11_eco.odb: $(call PORT_SUM,$(PORT_BUILD)/10_detail_route.odb $(PORT_FLOW)/eco.tcl \
  $(PORT_FLOW)/eco_route.tcl $(PORT_FLOW)/route_attempt.tcl $(PORT_FLOW)/extract.tcl $(PORT_FLOW)/two_corners.tcl $(PORT_FLOW)/hold_report.tcl $(PORT_FLOW)/port_paths.tcl \
  $(PORT_FLOW)/columns.tcl $(PORT_FLOW)/scan_enable_tree.tcl $(PORT_FLOW)/clock_slew.tcl) $(PORT_SESSION)
	rm -f $(PORT_BUILD)/11_eco_placed.odb $(PORT_BUILD)/logs/eco_route_*.log
	$(call port_stage,eco)
	@for attempt in $$(seq $(PORT_ECO_ROUTE_ATTEMPTS)); do \
	  echo "detailed route after the repair, attempt $$attempt"; \
	  PORT_BUILD=$(PORT_BUILD) $(OPENROAD) -no_init -exit $(PORT_FLOW)/eco_route.tcl \
	    > $(PORT_BUILD)/logs/eco_route_$$attempt.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq $(PORT_ECO_ROUTE_ATTEMPTS) ]; then \
	    tail -n 30 $(PORT_BUILD)/logs/eco_route_$$attempt.log; exit 1; fi; \
	done

# Hold slack at global route against the extracted slack, endpoint by endpoint, on this build
$(PORT_BUILD)/reports/11_hold_gap.txt: $(PORT_BUILD)/11_eco.odb $(PORT_FLOW)/hold_gap.py
	python3 $(PORT_FLOW)/hold_gap.py $(PORT_BUILD)/reports/10_hold_endpoints.txt \
	  $(PORT_BUILD)/reports/11_hold_endpoints_routed.txt --under 50 > $@ || { rm -f $@; exit 1; }

# last setup misses mended by flavour swaps, with no new wire
$(PORT_BUILD)/12_fix.odb: $(call PORT_SUM,$(PORT_BUILD)/11_eco.odb $(PORT_FLOW)/fix.tcl $(PORT_FLOW)/extract.tcl $(PORT_FLOW)/hold_report.tcl $(PORT_FLOW)/port_paths.tcl \
  $(PORT_FLOW)/two_corners.tcl) $(PORT_SESSION)
	$(call port_stage,fix)

# Final database, DEF, GDS and SPEF, written together. The database comes before the stream and
# the extraction, which can still fail, so a failed run removes all four.
PORT_FINAL := $(addprefix $(PORT_BUILD)/final.,odb def gds spef)
$(PORT_FINAL) &: $(call PORT_SUM,$(PORT_BUILD)/12_fix.odb $(PORT_FLOW)/final.tcl $(PORT_FLOW)/two_corners.tcl $(PORT_FLOW)/clock_slew.tcl) $(PORT_SESSION)
	@mkdir -p $(PORT_BUILD)/logs
	rm -f $(PORT_FINAL)
	PORT_BUILD=$(PORT_BUILD) $(OPENROAD) -no_init -exit $(PORT_FLOW)/final.tcl > $(PORT_BUILD)/logs/final.log 2>&1 \
	  || { rm -f $(PORT_FINAL); tail -n 30 $(PORT_BUILD)/logs/final.log; exit 1; }

# Hand-off views for the top: the LEF abstract with the gate netlist, one Liberty view a corner,
# each written in a session with only its own corner loaded, and the GDS, SPEF and SDC of each
# mode. views/ holds those of the routed partition, from its extracted parasitics; placed_views/
# the LEF and Liberty of the placed one, with estimated wires, for early top runs.
PORT_CORNER_slow := SS
PORT_CORNER_typ := TT
PORT_CORNER_fast := FF
PORT_VIEWS_FINAL := $(PORT_BUILD)/views
PORT_VIEWS_PLACED := $(PORT_BUILD)/placed_views
PORT_HANDOFF := amt_port.lef final.gds amt_port.spef amt_port_func.sdc amt_port_shift.sdc \
  amt_port_slow.lib amt_port_typ.lib amt_port_fast.lib

# LEF and Liberty: folder, database and SPEF (none for the placed views)
# The fast view's clock-to-output arcs come from the early analysis (flow/amt_port/views.tcl)
VIEW_SCRIPTS := scripts/view_arrivals.tcl scripts/early_view.py

define port_view_rules
$(1)/amt_port.lef: $$(call PORT_SUM,$(2) $$(PORT_FLOW)/abstract.tcl)
	@mkdir -p $(1) $$(PORT_BUILD)/logs
	rm -f $$@
	PORT_BUILD=$$(PORT_BUILD) PORT_VIEW_DB=$(2) PORT_VIEW_DIR=$(1) $$(OPENROAD) -no_init -exit $$(PORT_FLOW)/abstract.tcl \
	  > $$(PORT_BUILD)/logs/abstract_$(notdir $(1)).log 2>&1 || { tail -n 30 $$(PORT_BUILD)/logs/abstract_$(notdir $(1)).log; exit 1; }

$(1)/amt_port_%.lib: $$(call PORT_SUM,$(2) $(3) $$(PORT_FLOW)/views.tcl $$(VIEW_SCRIPTS)) $$(PORT_SESSION)
	@mkdir -p $(1) $$(PORT_BUILD)/logs
	rm -f $$@
	PORT_BUILD=$$(PORT_BUILD) PORT_VIEW=$$* PORT_CORNER=$$(PORT_CORNER_$$*) PORT_VIEW_DB=$(2) PORT_VIEW_SPEF=$(3) \
	  PORT_VIEW_DIR=$(1) $$(OPENROAD) -no_init -exit $$(PORT_FLOW)/views.tcl \
	  > $$(PORT_BUILD)/logs/views_$(notdir $(1))_$$*.log 2>&1 || { tail -n 30 $$(PORT_BUILD)/logs/views_$(notdir $(1))_$$*.log; exit 1; }
endef

# GDS, SPEF and the SDC of each mode of a routed partition: folder, database, SPEF and GDS
define port_handoff_rules
$(1)/amt_port_func.sdc $(1)/amt_port_shift.sdc: $(1)/amt_port_%.sdc: $$(call PORT_SUM,$(2) $(3) $$(PORT_FLOW)/constraints.tcl $$(PORT_FLOW)/two_corners.tcl \
  $$(PORT_FLOW)/%.sdc) $$(PORT_SESSION)
	@mkdir -p $(1) $$(PORT_BUILD)/logs
	rm -f $$@
	PORT_BUILD=$$(PORT_BUILD) PORT_VIEW_MODE=$$* PORT_VIEW_DB=$(2) PORT_VIEW_SPEF=$(3) PORT_VIEW_DIR=$(1) \
	  $$(OPENROAD) -no_init -exit $$(PORT_FLOW)/constraints.tcl > $$(PORT_BUILD)/logs/constraints_$(notdir $(1))_$$*.log 2>&1 \
	  || { tail -n 30 $$(PORT_BUILD)/logs/constraints_$(notdir $(1))_$$*.log; exit 1; }

$(1)/final.gds: $$(call PORT_SUM,$(4))
	@mkdir -p $(1)
	cp $(4) $$@

$(1)/amt_port.spef: $$(call PORT_SUM,$(3))
	@mkdir -p $(1)
	cp $(3) $$@
endef

$(eval $(call port_view_rules,$(PORT_VIEWS_FINAL),$(PORT_BUILD)/final.odb,$(PORT_BUILD)/final.spef))
$(eval $(call port_handoff_rules,$(PORT_VIEWS_FINAL),$(PORT_BUILD)/final.odb,$(PORT_BUILD)/final.spef,$(PORT_BUILD)/final.gds))
$(eval $(call port_view_rules,$(PORT_VIEWS_PLACED),$(PORT_BUILD)/8_detail_place.odb,))

# layout picture of the placed partition, drawn by the GUI under a virtual display
$(PORT_BUILD)/reports/8_detail_place.png: $(call PORT_SUM,$(PORT_BUILD)/8_detail_place.odb $(PORT_FLOW)/picture.tcl)
	@mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	rm -f $@
	PORT_BUILD=$(PORT_BUILD) PORT_IMAGE=$@ xvfb-run -a $(OPENROAD) -gui -no_init -exit $(PORT_FLOW)/picture.tcl \
	  > $(PORT_BUILD)/logs/picture.log 2>&1 || { tail -n 30 $(PORT_BUILD)/logs/picture.log; exit 1; }
	test -s $@

# the same of the final partition, with its wires
$(PORT_BUILD)/reports/final.png: $(call PORT_SUM,$(PORT_BUILD)/final.odb $(PORT_FLOW)/picture.tcl)
	@mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	rm -f $@
	PORT_BUILD=$(PORT_BUILD) PORT_IMAGE_DB=$(PORT_BUILD)/final.odb PORT_IMAGE=$@ xvfb-run -a $(OPENROAD) -gui -no_init -exit \
	  $(PORT_FLOW)/picture.tcl > $(PORT_BUILD)/logs/picture_final.log 2>&1 || { tail -n 30 $(PORT_BUILD)/logs/picture_final.log; exit 1; }
	test -s $@

# global routing of the placed partition, for its overflow by layer
$(PORT_BUILD)/reports/8_congestion.rpt: $(call PORT_SUM,$(PORT_BUILD)/8_detail_place.odb $(PORT_FLOW)/congestion.tcl) $(PORT_SESSION)
	@mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	rm -f $@
	PORT_BUILD=$(PORT_BUILD) PORT_DB=$(PORT_BUILD)/8_detail_place.odb PORT_CONGESTION_REPORT=$@ \
	  $(OPENROAD) -no_init -exit $(PORT_FLOW)/congestion.tcl > $(PORT_BUILD)/logs/congestion.log 2>&1 \
	  || { tail -n 30 $(PORT_BUILD)/logs/congestion.log; exit 1; }
	touch $@

.PHONY: port-synth port-floorplan port-tap port-pdn port-scan-swap port-global-place port-scan-stitch port-place port-cts port-early
.PHONY: port-global-route port-route port-eco port-fix port-hold-gap port-final
.PHONY: port-views port-placed-views port-picture port-final-picture port-congestion
port-synth: $(PORT_BUILD)/synth.v
port-floorplan: $(PORT_BUILD)/2_floorplan.odb
port-tap: $(PORT_BUILD)/3_tap.odb
port-pdn: $(PORT_BUILD)/4_pdn.odb
port-scan-swap: $(PORT_BUILD)/5_scan_swap.odb
port-global-place: $(PORT_BUILD)/6_global_place.odb
port-scan-stitch: $(PORT_BUILD)/7_scan_stitch.odb
port-place: $(PORT_BUILD)/8_detail_place.odb
port-cts: $(PORT_BUILD)/9_cts.odb
port-global-route: $(PORT_BUILD)/10_global_route.odb
port-route: $(PORT_BUILD)/10_detail_route.odb
port-eco: $(PORT_BUILD)/11_eco.odb
port-fix: $(PORT_BUILD)/12_fix.odb
port-hold-gap: $(PORT_BUILD)/reports/11_hold_gap.txt
port-final: $(PORT_FINAL)
port-views: $(addprefix $(PORT_VIEWS_FINAL)/,$(PORT_HANDOFF))
port-placed-views: $(addprefix $(PORT_VIEWS_PLACED)/,amt_port.lef amt_port_slow.lib amt_port_typ.lib amt_port_fast.lib)
port-picture: $(PORT_BUILD)/reports/8_detail_place.png
port-final-picture: $(PORT_BUILD)/reports/final.png
port-congestion: $(PORT_BUILD)/reports/8_congestion.rpt

# constraints and taps of the placed partition against its sign-off configuration
port-early: $(PORT_BUILD)/8_detail_place.odb
	signoff run signoff/amt_port.toml --early $(PORT_BUILD)/8_detail_place.odb

all: port-place
