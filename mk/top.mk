# TOP
# Each stage restarts when the hash of its inputs changes (scripts/stamp.sh), not on file dates.
TOP := vrf
TOP_DIR := build/vrf
TOP_CONFIG := flow/vrf.cfg.tcl
TOP_SDC := constraints/vrf.sdc
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SETUP := $(TOP_CONFIG) flow/top/setup.tcl flow/common/platform.tcl flow/common/setup.tcl
# The clock balance, read from the tree on, with the slice's insertion by edge rate at its pin.
TOP_CLOCK := flow/vrf_clock.cfg.tcl flow/top/clock_arrival.tcl flow/common/clock_arrival.tcl \
  build/vrf_slice/insertion/clock.txt

# Four threads for every tool at this level.
TOP_TARGETS := top-standin top-synth top-floorplan top-pdn top-place top-route top-cts top-routed top-eco top-final \
  top-early top-pictures $(TOP_DIR)/synth/$(TOP).v $(TOP_DIR)/floorplan/$(TOP).odb $(TOP_DIR)/pdn/$(TOP).odb \
  $(TOP_DIR)/placed/$(TOP).odb $(TOP_DIR)/route/$(TOP).odb $(TOP_DIR)/cts/$(TOP).odb \
  $(TOP_DIR)/routed/$(TOP).odb $(TOP_DIR)/eco_first/$(TOP).odb $(TOP_DIR)/eco/$(TOP).odb $(TOP_DIR)/ports/$(TOP).odb $(TOP_DIR)/final/$(TOP).odb $(TOP_DIR)/final/$(TOP).gds
$(TOP_TARGETS): THREADS := 4

# SLICE VIEWS
# The slice's own abstract once it is built, else the provisional stand-in (floorplanning only).
# The slice's views are read by content and never made from here, since its own targets make them.
TOP_ABSTRACT := build/vrf_slice/abstract
ifneq ($(wildcard $(TOP_ABSTRACT)/vrf_slice.lef),)
TOP_SLICE_LEF := $(TOP_ABSTRACT)/vrf_slice.lef
TOP_SLICE_LIB := $(TOP_ABSTRACT)/vrf_slice_slow.lib
TOP_SLICE_MADE :=
else
TOP_SLICE_LEF := $(TOP_DIR)/stand-in/vrf_slice_standin.lef
TOP_SLICE_LIB := $(TOP_DIR)/stand-in/vrf_slice_standin_slow.lib
TOP_SLICE_MADE := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
endif

$(TOP_DIR)/stand-in/vrf_slice_standin.lef $(TOP_DIR)/stand-in/vrf_slice_standin_slow.lib: scripts/top_standin_abstract.tcl
	tclsh scripts/top_standin_abstract.tcl $(TOP_DIR)/stand-in

# SYNTHESIS
# The slices stay black boxes, timed by their own Liberty.
TOP_SYNTH_SETTINGS := SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
  SYNTH_BLACKBOXES=vrf_slice SYNTH_BLACKBOX_LIBS=$(TOP_SLICE_LIB) SYNTH_BLACKBOX_LEFS=$(TOP_SLICE_LEF)

$(TOP_DIR)/synth/inputs.sha: $(TOP_SLICE_MADE) FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) tools/synth.tcl flow/common/platform.tcl

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth/inputs.sha
	$(call synthesize,$(TOP_DIR)/synth,$(TOP_SYNTH_SETTINGS))

# PICTURES
# $(call top_picture,DEF,PNG,LAYERS,CONGESTION_REPORT)
define top_picture
PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LAYERS="$(3)" PICTURE_OVERFLOW="$(4)" QT_QPA_PLATFORM=offscreen \
  $(PICTURE) -no_splash -exit flow/top/picture.tcl > $(2).log 2>&1
endef

# FLOORPLAN
$(TOP_DIR)/floorplan/inputs.sha: $(TOP_DIR)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/top/floorplan.tcl flow/common/scan_swap.tcl

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.sha
	$(call pnr_step,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan/floorplan.log)
	$(call top_picture,$(TOP_DIR)/floorplan/$(TOP).def,$(TOP_DIR)/floorplan/$(TOP).png,,)

# POWER GRID
$(TOP_DIR)/pdn/inputs.sha: $(TOP_DIR)/floorplan/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) flow/top/pdn.tcl flow/top/grid.tcl

$(TOP_DIR)/pdn/$(TOP).odb: $(TOP_DIR)/pdn/inputs.sha
	$(call pnr_step,flow/top/pdn.tcl,$(TOP_DIR)/pdn/pdn.log)
	$(call top_picture,$(TOP_DIR)/pdn/$(TOP).def,$(TOP_DIR)/pdn/$(TOP)_mesh.png,M7 M8 M9,)

# PLACEMENT
$(TOP_DIR)/placed/inputs.sha: $(TOP_DIR)/pdn/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) flow/top/place.tcl flow/top/grid.tcl flow/common/scan_stitch.tcl \
	  $(wildcard build/vrf_slice/cts/reports/clock.txt)

$(TOP_DIR)/placed/$(TOP).odb: $(TOP_DIR)/placed/inputs.sha
	$(call pnr_step,flow/top/place.tcl,$(TOP_DIR)/placed/place.log)
	$(call top_picture,$(TOP_DIR)/placed/$(TOP).def,$(TOP_DIR)/placed/$(TOP).png,cells,)

# GLOBAL ROUTE
$(TOP_DIR)/route/inputs.sha: $(TOP_DIR)/placed/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) flow/top/global_route.tcl

$(TOP_DIR)/route/$(TOP).odb: $(TOP_DIR)/route/inputs.sha
	$(call pnr_step,flow/top/global_route.tcl,$(TOP_DIR)/route/global_route.log)
	$(call top_picture,$(TOP_DIR)/route/$(TOP).def,$(TOP_DIR)/route/$(TOP)_overflow.png,M2 M4 M6,$(TOP_DIR)/route/reports/congestion.rpt)

# CLOCK TREE
$(TOP_DIR)/cts/inputs.sha: $(TOP_DIR)/placed/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) $(TOP_CLOCK) flow/top/cts.tcl flow/common/reports.tcl

$(TOP_DIR)/cts/$(TOP).odb: $(TOP_DIR)/cts/inputs.sha
	$(call pnr_step,flow/top/cts.tcl,$(TOP_DIR)/cts/cts.log)

# ROUTING
$(TOP_DIR)/routed/inputs.sha: $(TOP_DIR)/cts/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) flow/top/route.tcl flow/common/reports.tcl

$(TOP_DIR)/routed/$(TOP).odb: $(TOP_DIR)/routed/inputs.sha
	$(call pnr_step,flow/top/route.tcl,$(TOP_DIR)/routed/route.log)

# ECO
# Stronger drivers for the routed slew misses, setup and hold on extracted wires, routed again,
# in two rounds.
$(TOP_DIR)/eco_first/inputs.sha: $(TOP_DIR)/routed/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) $(TOP_CLOCK) flow/top/eco.tcl flow/common/reports.tcl

$(TOP_DIR)/eco_first/$(TOP).odb: $(TOP_DIR)/eco_first/inputs.sha
	$(call pnr_step,flow/top/eco.tcl,$(TOP_DIR)/eco_first/eco.log,ECO_FROM=routed ECO_TO=eco_first)

$(TOP_DIR)/eco/inputs.sha: $(TOP_DIR)/eco_first/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) $(TOP_CLOCK) flow/top/eco.tcl flow/common/reports.tcl

$(TOP_DIR)/eco/$(TOP).odb: $(TOP_DIR)/eco/inputs.sha
	$(call pnr_step,flow/top/eco.tcl,$(TOP_DIR)/eco/eco.log,ECO_FROM=eco_first ECO_TO=eco)

# FILL, NETLIST AND GDS
# The slices' own GDS goes in beside the kit's cells; their SRAMs are abstracts without layout.
TOP_GDS_FILES := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  build/vrf_slice/final/vrf_slice.gds
TOP_LEF_FILES := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_LEF)

# OUTPUT BUFFERS
$(TOP_DIR)/ports/inputs.sha: $(TOP_DIR)/eco/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) flow/top/ports.tcl flow/common/reports.tcl

$(TOP_DIR)/ports/$(TOP).odb: $(TOP_DIR)/ports/inputs.sha
	$(call pnr_step,flow/top/ports.tcl,$(TOP_DIR)/ports/ports.log)

$(TOP_DIR)/final/inputs.sha: $(TOP_DIR)/ports/$(TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_SETUP) $(TOP_SDC) flow/top/final.tcl flow/common/reports.tcl

$(TOP_DIR)/final/$(TOP).odb: $(TOP_DIR)/final/inputs.sha
	$(call pnr_step,flow/top/final.tcl,$(TOP_DIR)/final/final.log)

$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/final/$(TOP).odb build/vrf_slice/final/vrf_slice.gds
	$(call gds_merge,$(TOP),$(TOP_DIR)/final/$(TOP).def,$(TOP_LEF_FILES),$(TOP_GDS_FILES),$@)

# TARGETS
top-standin: $(TOP_DIR)/stand-in/vrf_slice_standin.lef
top-synth: $(TOP_DIR)/synth/$(TOP).v
top-floorplan: $(TOP_DIR)/floorplan/$(TOP).odb
top-pdn: $(TOP_DIR)/pdn/$(TOP).odb
top-place: $(TOP_DIR)/placed/$(TOP).odb
top-route: $(TOP_DIR)/route/$(TOP).odb
top-cts: $(TOP_DIR)/cts/$(TOP).odb
top-routed: $(TOP_DIR)/routed/$(TOP).odb
top-eco: $(TOP_DIR)/eco/$(TOP).odb
top-final: $(TOP_DIR)/final/$(TOP).gds

top-early: $(TOP_DIR)/placed/$(TOP).odb
	$(call signoff_early,signoff/$(TOP).toml,$(TOP_DIR)/placed/$(TOP).def,build/signoff-flow/top-early)

top-pictures: $(TOP_DIR)/route/$(TOP).odb $(TOP_DIR)/final/$(TOP).odb
	$(call top_picture,$(TOP_DIR)/floorplan/$(TOP).def,doc/images/floorplan_top.png,,)
	$(call top_picture,$(TOP_DIR)/route/$(TOP).def,doc/images/congestion_top.png,M2 M4 M6,$(TOP_DIR)/route/reports/congestion.rpt)
	$(call top_picture,$(TOP_DIR)/final/$(TOP).def,$(TOP_DIR)/final/routed_top_full.png,cells,)
	convert $(TOP_DIR)/final/routed_top_full.png -resize 1000x1000 doc/images/routed_top.png

.PHONY: top-standin top-synth top-floorplan top-pdn top-place top-route top-cts top-routed top-eco top-final top-early top-pictures
FORCE:
