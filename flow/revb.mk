# Revision B of the overflow rule: the frozen rtl/ is copied and the ECO patch is applied to the copy
#
# Targets:
#   revb-rtl            patched copy of rtl/ in build/revb/rtl
#   port-synth-revb     synthesis of the copy with revision A's settings (build/revb/amt_port/synth.v)
#   port-eco-revb       the ECO round on revision A's routed partition, its final database, DEF, GDS
#                       and SPEF, and its hand-off views (build/revb/amt_port/views)
#   port-views-revb     the hand-off views alone
#   amt_top-revb        revision B's top: revision A's top database before its final stage, finished
#                       on revision B's partition views (build/revb/amt_top/final.*), and revision
#                       A's top netlist as its synthesized netlist
#   amt_top-views-revb  the top's hand-off views of revision B (build/revb/amt_top/views)
#
# The ECO starts from REVB_START and REVB_START_SPEF, revision A's final database and SPEF by
# default. Another database can be named, for a trial on a database that is still being built
# elsewhere, with REVB_START_SPEF=build/revb/amt_port/start.spef when it has no SPEF of its own.
# REVB_TOP_START and REVB_TOP_SYNTH name the top's database and netlist in the same way, and the
# top's targets need the partition's variables as well.

REVB_BUILD := build/revb
REVB_PATCH := eco/revb_edge_bins.patch
REVB_SOURCES := $(wildcard rtl/*.sv)

# The copy must match the RTL of the revision A database that the ECO starts from. A database
# built from an older commit is patched on that commit's rtl/, named by REVB_RTL_COMMIT.
REVB_RTL_COMMIT ?=
REVB_RTL_ORIGIN := $(REVB_BUILD)/rtl_origin.txt
$(REVB_RTL_ORIGIN): port-force
	@mkdir -p $(dir $@)
	@echo '$(or $(REVB_RTL_COMMIT),checkout)' | cmp -s - $@ || echo '$(or $(REVB_RTL_COMMIT),checkout)' > $@

.PHONY: revb-rtl

revb-rtl: $(REVB_BUILD)/rtl.stamp

# The patch must apply exactly, so a later change to rtl/amt_hist.sv stops the build here.
$(REVB_BUILD)/rtl.stamp: $(REVB_SOURCES) $(REVB_PATCH) $(REVB_RTL_ORIGIN)
	rm -rf $(REVB_BUILD)/rtl $@
	mkdir -p $(REVB_BUILD)
	$(if $(REVB_RTL_COMMIT),git archive $(REVB_RTL_COMMIT) rtl | tar -x -C $(REVB_BUILD),cp -r rtl $(REVB_BUILD)/rtl)
	patch -d $(REVB_BUILD) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(REVB_PATCH)
	touch $@

# Revision B of the partition, an ECO on the routed revision A database
REVB_PORT := $(REVB_BUILD)/amt_port
REVB_PORT_JSON := designs/amt_port_revb.json
REVB_PORT_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_PORT_JSON))
REVB_PORT_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join("-D %s=%s" % item for item in json.load(open(sys.argv[1]))["defines"].items()))' $(REVB_PORT_JSON))
REVB_THREADS ?= 4

# Stamps of a list of files. A file given by an absolute path, such as a start database outside
# the checkout, keeps its stamp under sums/root/.
REVB_SUM = $(foreach file,$(1),$(REVB_PORT)/sums/$(patsubst /%,root/%,$(file)).md5)
REVB_SESSION = $(call REVB_SUM,$(PORT_FLOW)/session.tcl $(PORT_FLOW)/func.sdc $(PORT_FLOW)/two_corners.tcl)

$(REVB_PORT)/sums/root/%.md5: /% port-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(REVB_PORT)/sums/%.md5: % port-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Run one OpenROAD stage of revision B with its log under logs/.
define revb_stage
	@mkdir -p $(REVB_PORT)/logs
	PORT_BUILD=$(REVB_PORT) PORT_THREADS=$(REVB_THREADS) $(2) $(OPENROAD) -no_init -exit $(1) \
	  > $(REVB_PORT)/logs/$(notdir $(basename $(1)))$(3).log 2>&1 \
	  || { tail -n 30 $(REVB_PORT)/logs/$(notdir $(basename $(1)))$(3).log; exit 1; }
endef

# Synthesis of the patched copy with revision A's settings, so that equivalence can compare the
# changed layout with it
$(REVB_PORT)/synth.v: $(REVB_BUILD)/rtl.stamp $(call REVB_SUM,$(REVB_PORT_JSON) $(PORT_FLOW)/config.mk $(PORT_FLOW)/func.sdc)
	@mkdir -p $(REVB_PORT)/logs $(REVB_PORT)/reports
	rm -rf $(REVB_PORT)/orfs $@
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PORT_FLOW)/config.mk) WORK_HOME=$(abspath $(REVB_PORT))/orfs \
	  VERILOG_FILES='$(abspath $(REVB_PORT_SOURCES))' VERILOG_DEFINES='$(REVB_PORT_DEFINES)' \
	  DONT_USE_CELLS='$(PORT_DONT_USE)' NUM_CORES=$(REVB_THREADS) synth > $(REVB_PORT)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(REVB_PORT)/logs/1_synth.log; exit 1; }
	cp $(REVB_PORT)/orfs/reports/asap7/amt_port/base/synth_stat.txt $(REVB_PORT)/reports/1_synth_stat.txt
	cp $(REVB_PORT)/orfs/results/asap7/amt_port/base/1_2_yosys.v $@

$(REVB_PORT)/synth_netlist.txt: $(call REVB_SUM,$(REVB_PORT)/synth.v $(PORT_FLOW)/eco_state.tcl) $(REVB_SESSION)
	rm -f $@
	$(call revb_stage,$(PORT_FLOW)/eco_state.tcl,PORT_DUMP_NETLIST=$(REVB_PORT)/synth.v PORT_DUMP=$@,_synth)

# start database and its extracted parasitics
REVB_START ?= $(PORT_BUILD)/final.odb
REVB_START_SPEF ?= $(PORT_BUILD)/final.spef

$(REVB_PORT)/start.spef: $(call REVB_SUM,$(REVB_START) $(PORT_FLOW)/extract.tcl)
	rm -f $@
	$(call revb_stage,$(PORT_FLOW)/extract.tcl,EXTRACT_DB=$(REVB_START) EXTRACT_SPEF=$@)

# The ECO round: the changed cones copied in, timing repaired and the changed nets' wires removed,
# then the detailed route, each attempt in a session of its own, and the count of changed cells
# and wires against the start. An attempt that ends with status 3 names nets for the next one.
REVB_ROUTE_ATTEMPTS := 4
$(REVB_PORT)/11_eco.odb: $(call REVB_SUM,$(REVB_START) $(REVB_START_SPEF) $(REVB_PORT)/synth_netlist.txt \
  $(PORT_FLOW)/revb_eco.tcl $(PORT_FLOW)/revb_route.tcl $(PORT_FLOW)/route_attempt.tcl $(PORT_FLOW)/fixed_wires.tcl $(PORT_FLOW)/revb_check.tcl $(PORT_FLOW)/eco_state.tcl \
  $(PORT_FLOW)/hold_report.tcl $(PORT_FLOW)/port_paths.tcl \
  $(PORT_FLOW)/eco_patch.py) $(REVB_SESSION)
	rm -f $@ $(REVB_PORT)/11_eco_placed.odb $(REVB_PORT)/11_eco_routed.odb $(REVB_PORT)/logs/revb_route_*.log
	$(call revb_stage,$(PORT_FLOW)/revb_eco.tcl,PORT_ECO_START=$(REVB_START) PORT_ECO_START_SPEF=$(REVB_START_SPEF))
	@for attempt in $$(seq $(REVB_ROUTE_ATTEMPTS)); do \
	  echo "detailed route, attempt $$attempt"; \
	  PORT_BUILD=$(REVB_PORT) PORT_THREADS=$(REVB_THREADS) $(OPENROAD) -no_init -exit $(PORT_FLOW)/revb_route.tcl \
	    > $(REVB_PORT)/logs/revb_route_$$attempt.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq $(REVB_ROUTE_ATTEMPTS) ]; then \
	    tail -n 30 $(REVB_PORT)/logs/revb_route_$$attempt.log; exit 1; fi; \
	done
	$(call revb_stage,$(PORT_FLOW)/revb_check.tcl)

# Last setup and hold misses, by revision A's last-fix stage. The round's own estimate of the
# histogram's read-stage paths came out up to 221 ps better than the route (run K11's round:
# +203.7 ps estimated, -17.8 ps extracted), so flavour swaps mend them on the routed round.
# The port registers' band is revision A's on the same tree, so the stage's clock swaps find
# nothing to do, and sign-off's frozen check would show one if they did.
$(REVB_PORT)/12_fix.odb: $(call REVB_SUM,$(REVB_PORT)/11_eco.odb $(PORT_FLOW)/fix.tcl $(PORT_FLOW)/extract.tcl $(PORT_FLOW)/hold_report.tcl $(PORT_FLOW)/port_paths.tcl) $(REVB_SESSION)
	rm -f $@
	$(call revb_stage,$(PORT_FLOW)/fix.tcl)

# Final database, DEF, GDS and SPEF, by revision A's final stage
REVB_FINAL := $(addprefix $(REVB_PORT)/final.,odb def gds spef)
$(REVB_FINAL) &: $(call REVB_SUM,$(REVB_PORT)/12_fix.odb $(PORT_FLOW)/final.tcl $(PORT_FLOW)/clock_slew.tcl) $(REVB_SESSION)
	@mkdir -p $(REVB_PORT)/logs
	rm -f $(REVB_FINAL)
	PORT_BUILD=$(REVB_PORT) PORT_THREADS=$(REVB_THREADS) $(OPENROAD) -no_init -exit $(PORT_FLOW)/final.tcl > $(REVB_PORT)/logs/final.log 2>&1 \
	  || { rm -f $(REVB_FINAL); tail -n 30 $(REVB_PORT)/logs/final.log; exit 1; }

# Hand-off views, as revision A's, each Liberty view in a session with its own corner alone
REVB_VIEWS := $(REVB_PORT)/views
$(REVB_VIEWS)/amt_port.lef: $(call REVB_SUM,$(REVB_PORT)/final.odb $(PORT_FLOW)/abstract.tcl)
	@mkdir -p $(REVB_VIEWS)
	rm -f $@
	$(call revb_stage,$(PORT_FLOW)/abstract.tcl,PORT_VIEW_DB=$(REVB_PORT)/final.odb PORT_VIEW_DIR=$(REVB_VIEWS))

$(REVB_VIEWS)/amt_port_%.lib: $(call REVB_SUM,$(REVB_PORT)/final.odb $(REVB_PORT)/final.spef $(PORT_FLOW)/views.tcl \
  $(VIEW_SCRIPTS)) $(REVB_SESSION)
	@mkdir -p $(REVB_VIEWS)
	rm -f $@
	$(call revb_stage,$(PORT_FLOW)/views.tcl,PORT_VIEW=$* PORT_CORNER=$(PORT_CORNER_$*) PORT_VIEW_DB=$(REVB_PORT)/final.odb \
	  PORT_VIEW_SPEF=$(REVB_PORT)/final.spef PORT_VIEW_DIR=$(REVB_VIEWS),_$*)

$(REVB_VIEWS)/amt_port_func.sdc $(REVB_VIEWS)/amt_port_shift.sdc: $(REVB_VIEWS)/amt_port_%.sdc: \
  $(call REVB_SUM,$(REVB_PORT)/final.odb $(REVB_PORT)/final.spef $(PORT_FLOW)/constraints.tcl $(PORT_FLOW)/%.sdc) $(REVB_SESSION)
	@mkdir -p $(REVB_VIEWS)
	rm -f $@
	$(call revb_stage,$(PORT_FLOW)/constraints.tcl,PORT_VIEW_MODE=$* PORT_VIEW_DB=$(REVB_PORT)/final.odb \
	  PORT_VIEW_SPEF=$(REVB_PORT)/final.spef PORT_VIEW_DIR=$(REVB_VIEWS),_$*)

$(REVB_VIEWS)/final.gds: $(call REVB_SUM,$(REVB_PORT)/final.gds)
	@mkdir -p $(REVB_VIEWS)
	cp $(REVB_PORT)/final.gds $@

$(REVB_VIEWS)/amt_port.spef: $(call REVB_SUM,$(REVB_PORT)/final.spef)
	@mkdir -p $(REVB_VIEWS)
	cp $(REVB_PORT)/final.spef $@

# Revision B of the top. Its own logic, placement and wiring are revision A's, so its database
# before the final stage is copied and the top's own final stage streams and extracts it with
# revision B's partition views.
REVB_TOP := $(REVB_BUILD)/amt_top
REVB_TOP_START ?= $(TOP_BUILD)/eco.odb
REVB_TOP_SUM = $(foreach file,$(1),$(REVB_TOP)/sums/$(patsubst /%,root/%,$(file)).md5)
REVB_TOP_VIEWS := $(addprefix $(REVB_VIEWS)/,amt_port.lef final.gds amt_port_slow.lib amt_port_fast.lib amt_port_typ.lib)
REVB_TOP_OPENROAD = TOP_BUILD=$(abspath $(REVB_TOP)) PORT_VIEWS=$(abspath $(REVB_VIEWS)) \
  $(OPENROAD) -exit -no_init -threads $(REVB_THREADS)

$(REVB_TOP)/sums/root/%.md5: /% port-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(REVB_TOP)/sums/%.md5: % port-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# The stage reads the partition's mean register arrival beside each Liberty view, which views.tcl
# writes with it.
REVB_TOP_FINAL := $(addprefix $(REVB_TOP)/final.,odb def gds spef)
$(REVB_TOP_FINAL) &: $(call REVB_TOP_SUM,$(REVB_TOP_START) $(REVB_TOP_VIEWS) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/stream.py \
  $(TOP_FLOW)/load.tcl $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/func.sdc)
	@mkdir -p $(REVB_TOP)
	rm -f $(REVB_TOP_FINAL)
	cp $(REVB_TOP_START) $(REVB_TOP)/eco.odb
	$(REVB_TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(REVB_TOP)/final.log 2>&1 \
	  || { rm -f $(REVB_TOP_FINAL); tail -n 40 $(REVB_TOP)/final.log; exit 1; }

# The top's own netlist is revision A's, which equivalence compares the final database with.
REVB_TOP_SYNTH ?= $(TOP_BUILD)/synth.v
$(REVB_TOP)/synth.v: $(call REVB_TOP_SUM,$(REVB_TOP_SYNTH))
	@mkdir -p $(REVB_TOP)
	cp $(REVB_TOP_SYNTH) $@

REVB_TOP_TIMED = $(call REVB_TOP_SUM,$(REVB_TOP)/final.odb $(REVB_TOP)/final.spef $(TOP_FLOW)/load.tcl $(REVB_TOP_VIEWS))

$(REVB_TOP)/views/amt_top.lef: $(call REVB_TOP_SUM,$(REVB_TOP)/final.odb $(TOP_FLOW)/abstract.tcl)
	rm -f $@
	$(REVB_TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(REVB_TOP)/abstract.log 2>&1 || { tail -n 40 $(REVB_TOP)/abstract.log; exit 1; }

$(addprefix $(REVB_TOP)/views/amt_top_,slow.lib typ.lib fast.lib): $(REVB_TOP)/views/amt_top_%.lib: $(REVB_TOP_TIMED) \
  $(call REVB_TOP_SUM,$(TOP_FLOW)/views.tcl $(TOP_FLOW)/func.sdc $(VIEW_SCRIPTS))
	rm -f $@
	TOP_VIEW=$* $(REVB_TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(REVB_TOP)/views_$*.log 2>&1 || { tail -n 40 $(REVB_TOP)/views_$*.log; exit 1; }

$(addprefix $(REVB_TOP)/views/amt_top_,func.sdc shift.sdc): $(REVB_TOP)/views/amt_top_%.sdc: $(REVB_TOP_TIMED) \
  $(call REVB_TOP_SUM,$(TOP_FLOW)/constraints.tcl $(TOP_FLOW)/%.sdc)
	rm -f $@
	TOP_MODE=$* $(REVB_TOP_OPENROAD) $(TOP_FLOW)/constraints.tcl > $(REVB_TOP)/constraints_$*.log 2>&1 \
	  || { tail -n 40 $(REVB_TOP)/constraints_$*.log; exit 1; }

$(REVB_TOP)/views/final.gds: $(call REVB_TOP_SUM,$(REVB_TOP)/final.gds)
	@mkdir -p $(dir $@)
	cp $(REVB_TOP)/final.gds $@

$(REVB_TOP)/views/amt_top.spef: $(call REVB_TOP_SUM,$(REVB_TOP)/final.spef)
	@mkdir -p $(dir $@)
	cp $(REVB_TOP)/final.spef $@

.PHONY: port-synth-revb port-eco-revb port-views-revb amt_top-revb amt_top-views-revb
port-synth-revb: $(REVB_PORT)/synth.v
port-eco-revb: $(REVB_FINAL) port-views-revb
port-views-revb: $(addprefix $(REVB_VIEWS)/,$(PORT_HANDOFF))
amt_top-revb: $(REVB_TOP_FINAL) $(REVB_TOP)/synth.v
amt_top-views-revb: $(addprefix $(REVB_TOP)/views/,amt_top.lef final.gds amt_top.spef amt_top_func.sdc amt_top_shift.sdc \
  amt_top_slow.lib amt_top_typ.lib amt_top_fast.lib)
