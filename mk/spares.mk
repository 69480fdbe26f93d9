# SPARE CELLS
# Release 1.2's spare clusters on a routed DEF of either level: the distance from every logic cell
# to the nearest cluster, each cluster's cells against the plan, and the tie, open-output and scan
# rules of the cells that no metal-only ECO has claimed. SPARE_CLAIMED is a file of claimed names,
# or the names themselves.
SPARE_CASES := tests/cases/spares
SPARE_DEF ?=
SPARE_PLAN ?=
SPARE_BOUND ?=
SPARE_CLAIMED ?=
SPARE_REPORT ?=
SPARE_LEFS ?= $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(wildcard $(TOP_SLICE_LEF))
SPARE_CLAIMED_ARGUMENTS = $(if $(wildcard $(SPARE_CLAIMED)),--claimed-file $(SPARE_CLAIMED),$(addprefix --claimed ,$(SPARE_CLAIMED)))

check-spares:
	@test -n "$(SPARE_DEF)" && test -n "$(SPARE_PLAN)" && test -n "$(SPARE_BOUND)" \
	  || { echo "check-spares: SPARE_DEF, SPARE_PLAN and SPARE_BOUND must be set"; exit 1; }
	$(CHECK_PYTHON) scripts/check_spares.py $(SPARE_DEF) --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) --bound $(SPARE_BOUND) \
	  $(SPARE_CLAIMED_ARGUMENTS) $(if $(SPARE_REPORT),--report $(SPARE_REPORT))

# Each case of tests/cases/spares/cases.txt runs in that folder, on its own LEF and plan, and must
# exit with its code and print its pattern.
check-spares-selftest:
	@passed=0; failed=0; \
	while IFS= read -r line; do \
		case "$$line" in ''|'#'*) continue;; esac; \
		pattern=$${line#*| }; set -- $${line%% |*}; code=$$1; shift; \
		output=$$(cd $(SPARE_CASES) && $(CHECK_PYTHON) $(CURDIR)/scripts/check_spares.py --lef cells.lef --plan plan.txt \
		  --bound 10 "$$@" 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && printf '%s\n' "$$output" | grep -Fq -- "$$pattern"; then \
			printf 'expected  spares %-40s exit %s\n' "$$*" $$result; passed=$$((passed + 1)); \
		else \
			printf 'WRONG     spares %-40s exit %s, wanted %s and "%s"\n' "$$*" $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; failed=$$((failed + 1)); \
		fi; \
	done < $(SPARE_CASES)/cases.txt; \
	echo "check-spares-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: check-spares check-spares-selftest

# SLICE WITH SPARES
# Release 1.0's routed slice with spare clusters in its free sites (flow/spare/insert.tcl), in a
# folder of its own: build/vrf_slice and its views stay as they are.
SPARE_SLICE_DIR := build/vrf_slice_spare
SPARE_SLICE_START := $(SLICE_DIR)/final/$(SLICE).odb
SPARE_SLICE_SETTINGS := SPARE_LEVEL=$(SLICE) SPARE_DIR=$(SPARE_SLICE_DIR) SLICE_DIR=$(SPARE_SLICE_DIR)
SPARE_STAGE_FILES := flow/spare/insert.tcl flow/common/reports.tcl

$(SPARE_SLICE_DIR)/spared/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(SPARE_SLICE_START) $(SLICE_CONFIG) $(SLICE_SETUP) $(SLICE_SDC) $(SPARE_STAGE_FILES) \
	  flow/spare/vrf_slice.cfg.tcl flow/spare/vrf_slice.spares

$(SPARE_SLICE_DIR)/spared/$(SLICE).odb: $(SPARE_SLICE_DIR)/spared/inputs.sha
	$(call pnr_step,flow/spare/insert.tcl,$(SPARE_SLICE_DIR)/spared/insert.log,SPARE_START=$(SPARE_SLICE_START) $(SPARE_SLICE_SETTINGS))

$(SPARE_SLICE_DIR)/final/inputs.sha: $(SPARE_SLICE_DIR)/spared/$(SLICE).odb FORCE
	@scripts/stamp.sh $@ $< $(SLICE_CONFIG) $(SLICE_SETUP) $(SLICE_SDC) flow/spare/final.tcl flow/common/reports.tcl \
	  flow/common/clock_arrival.tcl scripts/scan_chains.tcl

$(SPARE_SLICE_DIR)/final/$(SLICE).odb: $(SPARE_SLICE_DIR)/final/inputs.sha
	$(call pnr_step,flow/spare/final.tcl,$(SPARE_SLICE_DIR)/final/final.log,$(SPARE_SLICE_SETTINGS))

$(SPARE_SLICE_DIR)/final/$(SLICE).gds: $(SPARE_SLICE_DIR)/final/$(SLICE).odb
	$(call gds_merge,$(SLICE),$(SPARE_SLICE_DIR)/final/$(SLICE).def,$(SLICE_LEF_FILES),$(SLICE_GDS_FILES),$@)

$(SPARE_SLICE_DIR)/abstract/inputs.sha: $(SPARE_SLICE_DIR)/final/$(SLICE).odb FORCE
	@scripts/stamp.sh $@ $< $(SLICE_CONFIG) $(SLICE_SETUP) $(SLICE_SDC) flow/slice/abstract.tcl

$(SPARE_SLICE_DIR)/abstract/$(SLICE).lef: $(SPARE_SLICE_DIR)/abstract/inputs.sha
	$(call pnr_step,flow/slice/abstract.tcl,$(SPARE_SLICE_DIR)/abstract/slow.log,SLICE_DIR=$(SPARE_SLICE_DIR) ABSTRACT_CORNER=slow)
	$(call pnr_step,flow/slice/abstract.tcl,$(SPARE_SLICE_DIR)/abstract/typical.log,SLICE_DIR=$(SPARE_SLICE_DIR) ABSTRACT_CORNER=typical)
	$(call pnr_step,flow/slice/abstract.tcl,$(SPARE_SLICE_DIR)/abstract/fast.log,SLICE_DIR=$(SPARE_SLICE_DIR) ABSTRACT_CORNER=fast)

$(SPARE_SLICE_DIR)/insertion/inputs.sha: $(SPARE_SLICE_DIR)/final/$(SLICE).odb FORCE
	@scripts/stamp.sh $@ $< $(SLICE_CONFIG) $(SLICE_SETUP) flow/common/clock_arrival.tcl flow/slice/insertion.tcl

$(SPARE_SLICE_DIR)/insertion/clock.txt: $(SPARE_SLICE_DIR)/insertion/inputs.sha
	$(call pnr_step,flow/slice/insertion.tcl,$(SPARE_SLICE_DIR)/insertion/insertion.log,SLICE_DIR=$(SPARE_SLICE_DIR))

slice-spare: $(SPARE_SLICE_DIR)/final/$(SLICE).gds $(SPARE_SLICE_DIR)/abstract/$(SLICE).lef $(SPARE_SLICE_DIR)/insertion/clock.txt

$(SPARE_SLICE_DIR)/spared/$(SLICE).odb $(SPARE_SLICE_DIR)/final/$(SLICE).odb $(SPARE_SLICE_DIR)/abstract/$(SLICE).lef \
  $(SPARE_SLICE_DIR)/insertion/clock.txt: THREADS := 4

.PHONY: slice-spare

# TOP WITH SPARES
# Release 1.1's routed top, reading the slice with spares, with spare clusters of its own in the
# west column and the spine band: release 1.2's base.
SPARE_TOP := vrf
SPARE_TOP_DIR := build/vrf_spare
SPARE_TOP_START := $(ECO_DIR)/final/$(SPARE_TOP).odb
SPARE_TOP_SETTINGS := SPARE_LEVEL=$(SPARE_TOP) SPARE_DIR=$(SPARE_TOP_DIR) SLICE_DIR=$(SPARE_SLICE_DIR)
SPARE_SLICE_VIEWS := $(SPARE_SLICE_DIR)/abstract/$(SLICE).lef $(foreach corner,slow typical fast,$(SPARE_SLICE_DIR)/abstract/$(SLICE)_$(corner).lib)
SPARE_TOP_GDS_FILES = $(filter-out build/vrf_slice/%,$(TOP_GDS_FILES)) $(SPARE_SLICE_DIR)/final/$(SLICE).gds
SPARE_TOP_LEF_FILES = $(filter-out %/$(SLICE).lef %/vrf_slice_standin.lef,$(TOP_LEF_FILES)) $(SPARE_SLICE_DIR)/abstract/$(SLICE).lef

$(SPARE_TOP_DIR)/spared/inputs.sha: $(SPARE_SLICE_DIR)/abstract/$(SLICE).lef FORCE
	@scripts/stamp.sh $@ $(SPARE_TOP_START) $(SPARE_SLICE_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(SPARE_STAGE_FILES) \
	  flow/spare/vrf.cfg.tcl flow/spare/vrf.spares

$(SPARE_TOP_DIR)/spared/$(SPARE_TOP).odb: $(SPARE_TOP_DIR)/spared/inputs.sha
	$(call pnr_step,flow/spare/insert.tcl,$(SPARE_TOP_DIR)/spared/insert.log,SPARE_START=$(SPARE_TOP_START) $(SPARE_TOP_SETTINGS))

$(SPARE_TOP_DIR)/final/inputs.sha: $(SPARE_TOP_DIR)/spared/$(SPARE_TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(SPARE_SLICE_VIEWS) $(TOP_SETUP) $(TOP_SDC) flow/spare/final.tcl flow/common/reports.tcl \
	  scripts/scan_chains.tcl

$(SPARE_TOP_DIR)/final/$(SPARE_TOP).odb: $(SPARE_TOP_DIR)/final/inputs.sha
	$(call pnr_step,flow/spare/final.tcl,$(SPARE_TOP_DIR)/final/final.log,$(SPARE_TOP_SETTINGS))

$(SPARE_TOP_DIR)/final/$(SPARE_TOP).gds: $(SPARE_TOP_DIR)/final/$(SPARE_TOP).odb $(SPARE_SLICE_DIR)/final/$(SLICE).gds
	$(call gds_merge,$(SPARE_TOP),$(SPARE_TOP_DIR)/final/$(SPARE_TOP).def,$(SPARE_TOP_LEF_FILES),$(SPARE_TOP_GDS_FILES),$@)

top-spare: $(SPARE_TOP_DIR)/final/$(SPARE_TOP).gds

$(SPARE_TOP_DIR)/spared/$(SPARE_TOP).odb $(SPARE_TOP_DIR)/final/$(SPARE_TOP).odb: THREADS := 6

.PHONY: top-spare

# SPARE CHECKS OF THE LAYOUTS
# The slice with spares, and the top of CHECK_TOP_DIR (release 1.2's base or release 1.2) with the
# spares that release 1.2's plan claims, against each level's plan and bound.
spare_bound = $(shell sed -n 's/^set spare_bound //p' flow/spare/$(1).cfg.tcl)
SPARE_TOP_CLAIMED = $(if $(filter build/vrf_meco,$(CHECK_TOP_DIR)),$(MECO_DIR)/claimed.txt)

check-spares-slice:
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(SPARE_SLICE_DIR)/final/$(SLICE).def SPARE_PLAN=flow/spare/vrf_slice.spares \
	  SPARE_BOUND=$(call spare_bound,vrf_slice) SPARE_REPORT=$(SPARE_SLICE_DIR)/final/spares.txt

check-spares-top:
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(CHECK_TOP_DIR)/final/vrf.def SPARE_PLAN=flow/spare/vrf.spares \
	  SPARE_BOUND=$(call spare_bound,vrf) SPARE_CLAIMED=$(SPARE_TOP_CLAIMED) SPARE_REPORT=$(CHECK_TOP_DIR)/final/spares.txt

.PHONY: check-spares-slice check-spares-top

# RELEASE 1.1 ON RELEASE 1.2'S SPARES
# Each cell that release 1.1's ECO added, matched nearest first with a free spare of its function in
# release 1.2's base top, within twice the plan's bound.
spare-serving:
	$(CHECK_PYTHON) scripts/spare_serving.py $(ECO_START:.odb=.def) $(ECO_DIR)/final/vrf.def $(SPARE_TOP_DIR)/final/vrf.def \
	  --reach $$(echo "2 * $(call spare_bound,vrf)" | bc)

.PHONY: spare-serving
