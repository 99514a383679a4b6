# amt_top flow: ORFS synthesis, then the project's own OpenROAD stages. Each stage runs again
# when the content of one of its inputs changes, which the md5 stamps under sums/ track.

TOP_BUILD ?= build/amt_top
TOP_FLOW := flow/amt_top
TOP_PORT_VIEWS ?= build/amt_port/views
TOP_THREADS ?= 6
TOP_OPENROAD = cd $(CURDIR) && TOP_BUILD=$(abspath $(TOP_BUILD)) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
  openroad -exit -no_init -threads $(TOP_THREADS)

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
  PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  NUM_CORES=$(TOP_THREADS) $(TOP_ORFS_ARGS)
TOP_RESULTS = $(abspath $(TOP_BUILD))/orfs/results/asap7/amt_top/base

# Stamps of a list of files. A file given by an absolute path, such as views outside the
# checkout, keeps its stamp under sums/root/.
TOP_SUM = $(foreach file,$(1),$(TOP_BUILD)/sums/$(patsubst /%,root/%,$(file)).md5)

.PHONY: top-force
top-force:

$(TOP_BUILD)/sums/root/%.md5: /% top-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(TOP_BUILD)/sums/%.md5: % top-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# inputs
# Synthesis reads the RTL that config.mk lists, one file a line. Every OpenROAD stage reads the
# libraries through load.tcl, and the tree, route, repair and final stages read the partition's
# mean register arrival beside its Liberty views through stage.tcl.
TOP_SOURCES := $(addprefix rtl/,$(filter %.sv,$(file < $(TOP_FLOW)/config.mk)))
TOP_LIBERTY = $(TOP_PORT_VIEWS)/amt_port_slow.lib $(TOP_PORT_VIEWS)/amt_port_fast.lib
TOP_INSERTION = $(TOP_PORT_VIEWS)/amt_port_slow.insertion $(TOP_PORT_VIEWS)/amt_port_fast.insertion
TOP_LOAD = $(TOP_FLOW)/load.tcl $(TOP_LIBERTY)
TOP_STAGE = $(TOP_LOAD) $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/func.sdc $(TOP_INSERTION)

# Run one OpenROAD stage with its log, and show the log's end if it fails.
define top_stage
	rm -f $@
	$(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 || { tail -40 $(TOP_BUILD)/$(1).log; exit 1; }
endef

TOP_FINAL = $(addprefix $(TOP_BUILD)/final.,odb def gds spef)

.PHONY: amt_top-synth amt_top-floorplan amt_top-place amt_top-early amt_top-check amt_port-check amt_top-image
.PHONY: amt_top-cts amt_top-route amt_top-eco amt_top-final amt_top-bumps

amt_top-synth: $(TOP_BUILD)/synth.v
amt_top-floorplan: $(TOP_BUILD)/floorplan.odb
amt_top-place: $(TOP_BUILD)/placed.odb
amt_top-cts: $(TOP_BUILD)/cts.odb
amt_top-route: $(TOP_BUILD)/route.odb
amt_top-eco: $(TOP_BUILD)/eco.odb
amt_top-final: $(TOP_FINAL)

# ORFS tracks its own inputs by date only, so its work folder starts afresh.
$(TOP_BUILD)/synth.v: $(call TOP_SUM,$(TOP_SOURCES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc \
  $(TOP_PORT_VIEWS)/amt_port.lef $(TOP_PORT_VIEWS)/amt_port_slow.lib)
	mkdir -p $(TOP_BUILD)
	rm -rf $(TOP_BUILD)/orfs $@
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# floorplan, scan flops, taps and power grid
$(TOP_BUILD)/floorplan.odb: $(call TOP_SUM,$(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/func.sdc \
  $(TOP_PORT_VIEWS)/amt_port.lef $(TOP_LOAD))
	$(call top_stage,floorplan)

$(TOP_BUILD)/scan.odb: $(call TOP_SUM,$(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/scan_swap.tcl $(TOP_LOAD))
	$(call top_stage,scan_swap)

$(TOP_BUILD)/taps.odb: $(call TOP_SUM,$(TOP_BUILD)/scan.odb $(TOP_FLOW)/taps.tcl $(TOP_LOAD))
	$(call top_stage,taps)

$(TOP_BUILD)/grid.odb: $(call TOP_SUM,$(TOP_BUILD)/taps.odb $(TOP_FLOW)/pdn.tcl $(TOP_LOAD))
	$(call top_stage,pdn)

# placement, scan chain, port buffers and scan_en repeaters
$(TOP_BUILD)/placed.odb: $(call TOP_SUM,$(TOP_BUILD)/grid.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/func.sdc $(TOP_LOAD))
	$(call top_stage,place)

# clock trees, then setup and hold repair on them
$(TOP_BUILD)/cts.odb: $(call TOP_SUM,$(TOP_BUILD)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_STAGE))
	$(call top_stage,cts)

# global route with repair, detailed route and filler cells
$(TOP_BUILD)/route.odb: $(call TOP_SUM,$(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl $(TOP_STAGE))
	$(call top_stage,route)

# setup, hold and slew repair on the extracted routed top, detailed route again, filler cells
$(TOP_BUILD)/eco.odb: $(call TOP_SUM,$(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl $(TOP_STAGE))
	$(call top_stage,eco)

# Final database, DEF, GDS with the partition's layout merged in, and SPEF, written together. A
# failed run removes all four, since the stream and the extraction come after the database.
$(TOP_FINAL) &: $(call TOP_SUM,$(TOP_BUILD)/eco.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/stream.py $(TOP_STAGE) \
  scripts/read_back/die.tcl \
  $(TOP_PORT_VIEWS)/amt_port.lef $(TOP_PORT_VIEWS)/final.gds)
	rm -f $(TOP_FINAL)
	$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/final.log 2>&1 || { rm -f $(TOP_FINAL); tail -40 $(TOP_BUILD)/final.log; exit 1; }

# Hand-off views of the final top in views/: the LEF abstract with the gate netlist, one Liberty
# view a corner, each written in a session with only its own corner loaded, the GDS, the SPEF and
# the SDC of each mode. Each view is written again when the content of one of its inputs changes,
# which the md5 stamps under sums/ track.
TOP_HANDOFF = $(TOP_BUILD)/views
TOP_TIMED = $(call TOP_SUM,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_FLOW)/load.tcl)

$(TOP_HANDOFF)/amt_top.lef: $(call TOP_SUM,$(TOP_BUILD)/final.odb $(TOP_FLOW)/abstract.tcl)
	rm -f $@
	$(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(TOP_BUILD)/abstract.log 2>&1 || { tail -40 $(TOP_BUILD)/abstract.log; exit 1; }

$(addprefix $(TOP_HANDOFF)/amt_top_,slow.lib typ.lib fast.lib): $(TOP_HANDOFF)/amt_top_%.lib: $(TOP_TIMED) \
  $(call TOP_SUM,$(TOP_FLOW)/views.tcl $(TOP_FLOW)/func.sdc $(TOP_PORT_VIEWS)/amt_port_%.lib \
  scripts/view_arrivals.tcl scripts/early_view.py)
	rm -f $@
	export TOP_VIEW=$*; $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/views_$*.log; exit 1; }

$(addprefix $(TOP_HANDOFF)/amt_top_,func.sdc shift.sdc): $(TOP_HANDOFF)/amt_top_%.sdc: $(TOP_TIMED) \
  $(call TOP_SUM,$(TOP_FLOW)/constraints.tcl $(TOP_FLOW)/%.sdc $(TOP_VIEWS))
	rm -f $@
	export TOP_MODE=$*; $(TOP_OPENROAD) $(TOP_FLOW)/constraints.tcl > $(TOP_BUILD)/constraints_$*.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/constraints_$*.log; exit 1; }

$(TOP_HANDOFF)/final.gds: $(call TOP_SUM,$(TOP_BUILD)/final.gds)
	@mkdir -p $(dir $@)
	cp $(TOP_BUILD)/final.gds $@

$(TOP_HANDOFF)/amt_top.spef: $(call TOP_SUM,$(TOP_BUILD)/final.spef)
	@mkdir -p $(dir $@)
	cp $(TOP_BUILD)/final.spef $@

.PHONY: amt_top-views
amt_top-views: $(addprefix $(TOP_HANDOFF)/,amt_top.lef final.gds amt_top.spef amt_top_func.sdc amt_top_shift.sdc \
  amt_top_slow.lib amt_top_typ.lib amt_top_fast.lib)

# bump feed points of the top's sign-off configuration, from the grid
amt_top-bumps: $(TOP_BUILD)/grid.odb $(TOP_FLOW)/bumps.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/bumps.tcl

amt_top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/amt_top.toml --early $<

amt_top-check: $(TOP_BUILD)/placed.odb
	CHECK_LEVEL=amt_top CHECK_ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

amt_port-check: build/amt_port/8_detail_place.odb
	CHECK_LEVEL=amt_port CHECK_ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# picture of one stage's database (TOP_IMAGE_STAGE, placed by default), through the GUI on a
# virtual display
amt_top-image: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/image.tcl $(TOP_LOAD)
	cd $(CURDIR) && TOP_BUILD=$(abspath $(TOP_BUILD)) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
	  xvfb-run -a openroad -gui -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }
