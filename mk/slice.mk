# SLICE
# Each stage restarts when the hash of its inputs changes (scripts/stamp.sh), not on file dates.
SLICE := vrf_slice
SLICE_DIR := build/vrf_slice
SLICE_CONFIG := flow/vrf_slice.cfg.tcl
SLICE_SDC := constraints/vrf_slice.sdc
SLICE_RTL := rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sram.sv rtl/vrf_merge_buffer.sv \
  rtl/vrf_read_transpose.sv rtl/vrf_write_transpose.sv rtl/vrf_slice.sv
SLICE_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SLICE_SETUP := flow/common/platform.tcl flow/common/setup.tcl
# The settings file counts by the sections that a stage reads.
SLICE_SECTIONS = scripts/config_sections.sh $(SLICE_CONFIG)

# stamp: $(call slice_stamp,STAMP,FILES,SECTIONS)
define slice_stamp
settings=$$($(SLICE_SECTIONS) SLICE $(3)) && scripts/stamp.sh $(1) $(2) -- "$$settings"
endef

# SYNTHESIS
SLICE_SYNTH_SETTINGS := SYNTH_TOP=$(SLICE) SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
  SYNTH_MACRO_LIBS=$(SLICE_MACRO_LIB) SYNTH_MACRO_LEFS=$(SLICE_MACRO_LEF)

$(SLICE_DIR)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(SLICE_RTL) $(SLICE_SDC) $(SLICE_MACRO_LIB) tools/synth.tcl flow/common/platform.tcl

$(SLICE_DIR)/synth/$(SLICE).v: $(SLICE_DIR)/synth/inputs.sha
	$(call synthesize,$(SLICE_DIR)/synth,$(SLICE_SYNTH_SETTINGS))

# FLOORPLAN
$(SLICE_DIR)/floorplan/inputs.sha: $(SLICE_DIR)/synth/$(SLICE).v FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) $(SLICE_SDC) flow/slice/floorplan.tcl flow/common/scan_swap.tcl,FLOORPLAN "PIN FIELD")

$(SLICE_DIR)/floorplan/$(SLICE).odb: $(SLICE_DIR)/floorplan/inputs.sha
	$(call pnr_step,flow/slice/floorplan.tcl,$(SLICE_DIR)/floorplan/floorplan.log)
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/floorplan/$(SLICE).def,$(SLICE_DIR)/floorplan/$(SLICE).png)

# POWER GRID
$(SLICE_DIR)/pdn/inputs.sha: $(SLICE_DIR)/floorplan/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) flow/slice/pdn.tcl,FLOORPLAN)

$(SLICE_DIR)/pdn/$(SLICE).odb: $(SLICE_DIR)/pdn/inputs.sha
	$(call pnr_step,flow/slice/pdn.tcl,$(SLICE_DIR)/pdn/pdn.log)

# PLACEMENT
$(SLICE_DIR)/placed/inputs.sha: $(SLICE_DIR)/pdn/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) $(SLICE_SDC) flow/slice/place.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl,ROUTING PLACEMENT SCAN)

$(SLICE_DIR)/placed/$(SLICE).odb: $(SLICE_DIR)/placed/inputs.sha
	$(call pnr_step,flow/slice/place.tcl,$(SLICE_DIR)/placed/place.log)
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/placed/$(SLICE).def,$(SLICE_DIR)/placed/$(SLICE).png)

# CLOCK TREE
$(SLICE_DIR)/cts/inputs.sha: $(SLICE_DIR)/placed/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) $(SLICE_SDC) flow/slice/cts.tcl flow/common/clock_arrival.tcl flow/common/reports.tcl,ROUTING "CLOCK TREE")

$(SLICE_DIR)/cts/$(SLICE).odb: $(SLICE_DIR)/cts/inputs.sha
	$(call pnr_step,flow/slice/cts.tcl,$(SLICE_DIR)/cts/cts.log)
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/cts/$(SLICE).def,$(SLICE_DIR)/cts/$(SLICE).png)

# ROUTING
$(SLICE_DIR)/routed/inputs.sha: $(SLICE_DIR)/cts/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) $(SLICE_SDC) flow/slice/route.tcl flow/common/reports.tcl,ROUTING "CLOCK TREE")

$(SLICE_DIR)/routed/$(SLICE).odb: $(SLICE_DIR)/routed/inputs.sha
	$(call pnr_step,flow/slice/route.tcl,$(SLICE_DIR)/routed/route.log)
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/routed/$(SLICE).def,$(SLICE_DIR)/routed/$(SLICE).png)

# FILL AND GDS
SLICE_GDS_FILES := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LEF_FILES := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_MACRO_LEF)

$(SLICE_DIR)/final/inputs.sha: $(SLICE_DIR)/routed/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) $(SLICE_SDC) flow/slice/final.tcl flow/common/reports.tcl,ROUTING)

$(SLICE_DIR)/final/$(SLICE).odb: $(SLICE_DIR)/final/inputs.sha
	$(call pnr_step,flow/slice/final.tcl,$(SLICE_DIR)/final/final.log)
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/final/$(SLICE).def,$(SLICE_DIR)/final/$(SLICE).png)

$(SLICE_DIR)/final/$(SLICE).gds: $(SLICE_DIR)/final/$(SLICE).odb
	$(call gds_merge,$(SLICE),$(SLICE_DIR)/final/$(SLICE).def,$(SLICE_LEF_FILES),$(SLICE_GDS_FILES),$@)

# ABSTRACT
$(SLICE_DIR)/abstract/inputs.sha: $(SLICE_DIR)/final/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) $(SLICE_SDC) flow/slice/abstract.tcl,ROUTING)

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/abstract/inputs.sha
	$(call pnr_step,flow/slice/abstract.tcl,$(SLICE_DIR)/abstract/slow.log,ABSTRACT_CORNER=slow)
	$(call pnr_step,flow/slice/abstract.tcl,$(SLICE_DIR)/abstract/typical.log,ABSTRACT_CORNER=typical)
	$(call pnr_step,flow/slice/abstract.tcl,$(SLICE_DIR)/abstract/fast.log,ABSTRACT_CORNER=fast)

# INSERTION
# The slice's insertion from its clock pin, tabled by the edge rate there, for the top's tree.
$(SLICE_DIR)/insertion/inputs.sha: $(SLICE_DIR)/final/$(SLICE).odb FORCE
	@$(call slice_stamp,$@,$< $(SLICE_SETUP) flow/common/clock_arrival.tcl flow/slice/insertion.tcl,ROUTING)

$(SLICE_DIR)/insertion/clock.txt: $(SLICE_DIR)/insertion/inputs.sha
	$(call pnr_step,flow/slice/insertion.tcl,$(SLICE_DIR)/insertion/insertion.log)

# POWER VIEW
# The macro's Liberty without its internal power, for the power and drop analyses alone: its clock
# pins' energy is a placeholder, and each macro counts with the specification's 1.5 mW instead.
SLICE_POWER_LIB := build/views/fakeregfile_128x64_power.lib
POWER_VIEW_CASES := tests/cases/power

$(SLICE_POWER_LIB): $(SLICE_MACRO_LIB) scripts/macro_power_view.tcl
	tclsh scripts/macro_power_view.tcl $< $@ fakeregfile_128x64

# Every bad input must stop the script with its own message.
check-power-view:
	@passed=0; failed=0; \
	while read -r input code pattern; do \
		case "$$input" in ''|'#'*) continue;; esac; \
		output=$$(tclsh scripts/macro_power_view.tcl $(POWER_VIEW_CASES)/$$input build/views/check/$$input fakeregfile_128x64 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && [ ! -e build/views/check/$$input ] && printf '%s\n' "$$output" | grep -Eq -- "$$pattern"; then \
			printf 'expected  %-24s exit %s  %s\n' "$$input" $$result "$$output"; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     %-24s exit %s, wanted %s and /%s/\n    %s\n' "$$input" $$result $$code "$$pattern" "$$output"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(POWER_VIEW_CASES)/cases.txt; \
	echo "check-power-view: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# EQUIVALENCE
# A netlist with scan flops and stitched chains (placed, or final) against the RTL in functional mode.
SLICE_EQ_STAGE ?= placed
SLICE_EQ_LIBS = $(shell tclsh scripts/platform_libs.tcl slow) $(SLICE_MACRO_LIB)

slice-equivalence: $(SLICE_DIR)/$(SLICE_EQ_STAGE)/$(SLICE).odb
	$(call equivalence,$(SLICE_DIR)/equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_DIR)/$(SLICE_EQ_STAGE)/$(SLICE).v,$(SLICE_DIR)/synth/stages,$(SLICE_EQ_LIBS),scan_out,scan_en: 0)

# A copy of the netlist whose first AND3x1 is turned into an OR3x1 must be found unequal.
SLICE_EQ_FAULT := $(SLICE_DIR)/equivalence-fault

slice-equivalence-fault: $(SLICE_DIR)/$(SLICE_EQ_STAGE)/$(SLICE).odb
	mkdir -p $(SLICE_EQ_FAULT)
	sed -e '0,/^ AND3x1_/s/^ AND3x1_/ OR3x1_/' $(SLICE_DIR)/$(SLICE_EQ_STAGE)/$(SLICE).v > $(SLICE_EQ_FAULT)/$(SLICE).v
	! cmp -s $(SLICE_DIR)/$(SLICE_EQ_STAGE)/$(SLICE).v $(SLICE_EQ_FAULT)/$(SLICE).v
	if $(MAKE) --no-print-directory slice-equivalence-of EQ_NETLIST=$(SLICE_EQ_FAULT)/$(SLICE).v EQ_WORK=$(SLICE_EQ_FAULT)/work; then \
	  echo "equivalence: the planted fault was not found"; exit 1; fi
	grep -q "NOT-EQUIVALENT" $(SLICE_EQ_FAULT)/work/equivalence.log
	@echo "equivalence: the planted fault was found"

slice-equivalence-of:
	$(call equivalence,$(EQ_WORK),$(SLICE),$(SLICE_RTL),$(EQ_NETLIST),$(SLICE_DIR)/synth/stages,$(SLICE_EQ_LIBS),scan_out,scan_en: 0)

# PICTURES
# Drawn from the slice's own checkpoints, which these targets read by content and never make,
# since the slice is signed off. The congestion map comes from a global route of the placed
# slice with the routing stage's layers and adjustment, which writes no checkpoint.
SLICE_PICTURE_DIR := build/vrf_slice_pictures
SLICE_CONGESTION_DIR := $(SLICE_PICTURE_DIR)/congestion
SLICE_PICTURE_VIEWS := floorplan congestion routed

$(SLICE_CONGESTION_DIR)/inputs.sha: FORCE
	@$(call slice_stamp,$@,$(SLICE_DIR)/placed/$(SLICE).odb $(SLICE_SETUP) $(SLICE_SDC) flow/slice/congestion.tcl,ROUTING)

$(SLICE_CONGESTION_DIR)/$(SLICE).guide: $(SLICE_CONGESTION_DIR)/inputs.sha
	$(call pnr_step,flow/slice/congestion.tcl,$(SLICE_CONGESTION_DIR)/congestion.log,CONGESTION_DIR=$(SLICE_CONGESTION_DIR))

# Supply nets are hidden on the routed slice so that its signal wires show, and everything but the
# cells on the congestion map.
slice-pictures: $(SLICE_CONGESTION_DIR)/$(SLICE).guide
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/floorplan/$(SLICE).def,$(SLICE_PICTURE_DIR)/floorplan.png)
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/placed/$(SLICE).def,$(SLICE_PICTURE_DIR)/congestion.png,\
	  IMAGE_LAYERS="M2 M4 M6" IMAGE_HIDE="Nets/* Instances/Physical/*" \
	  IMAGE_OVERFLOW="$$(find $(SLICE_CONGESTION_DIR)/reports -name 'congestion*.rpt' | sort)")
	$(call picture,$(SLICE_CONFIG),$(SLICE_DIR)/final/$(SLICE).def,$(SLICE_PICTURE_DIR)/routed.png,\
	  IMAGE_HIDE="Nets/Power Nets/Ground Instances/Physical/*")
	for view in $(SLICE_PICTURE_VIEWS); do \
	  convert $(SLICE_PICTURE_DIR)/$$view.png -resize 1000x1000 -colors 128 -strip -define png:exclude-chunks=date,time \
	    PNG8:doc/images/$${view}_slice.png || exit 1; \
	done

# TARGETS
slice: slice-final slice-abstract slice-insertion slice-power-view
slice-synth: $(SLICE_DIR)/synth/$(SLICE).v
slice-floorplan: $(SLICE_DIR)/floorplan/$(SLICE).odb
slice-pdn: $(SLICE_DIR)/pdn/$(SLICE).odb
slice-place: $(SLICE_DIR)/placed/$(SLICE).odb
slice-cts: $(SLICE_DIR)/cts/$(SLICE).odb
slice-route: $(SLICE_DIR)/routed/$(SLICE).odb
slice-final: $(SLICE_DIR)/final/$(SLICE).gds
slice-abstract: $(SLICE_DIR)/abstract/$(SLICE).lef
slice-insertion: $(SLICE_DIR)/insertion/clock.txt
slice-power-view: $(SLICE_POWER_LIB)

# The sign-off's typical corner reads the macro's power view, so it is built first.
slice-early: $(SLICE_DIR)/placed/$(SLICE).odb $(SLICE_POWER_LIB)
	$(call signoff_early,signoff/$(SLICE).toml,$(SLICE_DIR)/placed/$(SLICE).def,build/signoff-flow/slice-early)

FORCE:

.PHONY: slice slice-pictures slice-insertion slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-route slice-final slice-abstract slice-early slice-equivalence slice-equivalence-fault slice-equivalence-of slice-power-view check-power-view FORCE
