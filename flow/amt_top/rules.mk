# amt_top flow: ORFS synthesis, then the project's own OpenROAD stages

TOP_BUILD ?= build/amt_top
TOP_FLOW := flow/amt_top
TOP_PORT_VIEWS ?= build/amt_port/views
TOP_THREADS ?= 4
TOP_OPENROAD = cd $(CURDIR) && TOP_BUILD=$(abspath $(TOP_BUILD)) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
  openroad -exit -no_init -threads $(TOP_THREADS)

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
  PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  NUM_CORES=$(TOP_THREADS) $(TOP_ORFS_ARGS)
TOP_RESULTS = $(abspath $(TOP_BUILD))/orfs/results/asap7/amt_top/base

TOP_VIEWS = $(TOP_PORT_VIEWS)/amt_port.lef $(TOP_PORT_VIEWS)/amt_port_slow.lib $(TOP_PORT_VIEWS)/amt_port_fast.lib
TOP_FINAL = $(addprefix $(TOP_BUILD)/final.,odb def gds spef)

.PHONY: amt_top-synth amt_top-floorplan amt_top-place amt_top-early amt_top-check amt_port-check amt_top-image
.PHONY: amt_top-cts amt_top-route amt_top-final amt_top-bumps

amt_top-synth: $(TOP_BUILD)/synth.v
amt_top-floorplan: $(TOP_BUILD)/floorplan.odb
amt_top-place: $(TOP_BUILD)/placed.odb
amt_top-cts: $(TOP_BUILD)/cts.odb
amt_top-route: $(TOP_BUILD)/route.odb
amt_top-final: $(TOP_FINAL)

$(TOP_BUILD)/synth.v: $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(TOP_VIEWS) $(wildcard rtl/*.sv)
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/load.tcl $(TOP_VIEWS)
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -40 $(TOP_BUILD)/floorplan.log; exit 1; }

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/scan_swap.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/scan_swap.tcl > $(TOP_BUILD)/scan_swap.log 2>&1 || { tail -40 $(TOP_BUILD)/scan_swap.log; exit 1; }

$(TOP_BUILD)/taps.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/taps.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/taps.tcl > $(TOP_BUILD)/taps.log 2>&1 || { tail -40 $(TOP_BUILD)/taps.log; exit 1; }

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/taps.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || { tail -40 $(TOP_BUILD)/pdn.log; exit 1; }

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/grid.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/func.sdc $(TOP_VIEWS)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 || { tail -40 $(TOP_BUILD)/place.log; exit 1; }

# clock trees, then setup and hold repair on them
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/func.sdc $(TOP_VIEWS)
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/cts.log 2>&1 || { tail -40 $(TOP_BUILD)/cts.log; exit 1; }

# global route with repair, detailed route and filler cells
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/func.sdc $(TOP_VIEWS)
	$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/route.log 2>&1 || { tail -40 $(TOP_BUILD)/route.log; exit 1; }

# Final database, DEF, GDS with the partition's layout merged in, and SPEF, written together. A
# failed run removes all four, since the stream and the extraction come after the database.
$(TOP_FINAL) &: $(TOP_BUILD)/route.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/stream.py $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/func.sdc $(TOP_VIEWS) \
  $(TOP_PORT_VIEWS)/final.gds
	rm -f $(TOP_FINAL)
	$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/final.log 2>&1 || { rm -f $(TOP_FINAL); tail -40 $(TOP_BUILD)/final.log; exit 1; }

# bump feed points of the top's sign-off configuration, from the grid
amt_top-bumps: $(TOP_BUILD)/grid.odb $(TOP_FLOW)/bumps.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/bumps.tcl

amt_top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/amt_top.toml --early $<

amt_top-check: $(TOP_BUILD)/placed.odb
	CHECK_LEVEL=amt_top CHECK_ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

amt_port-check: build/amt_port/8_detail_place.odb
	CHECK_LEVEL=amt_port CHECK_ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# picture of the placed top, through the GUI on a virtual display
amt_top-image: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/image.tcl
	cd $(CURDIR) && TOP_BUILD=$(abspath $(TOP_BUILD)) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
	  xvfb-run -a openroad -gui -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }
