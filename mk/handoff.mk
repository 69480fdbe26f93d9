# HAND-OFF PACKAGE
# The customer's views of both levels in build/handoff/, from committed files and built results,
# with a manifest of their checksums. handoff-package and check-handoff run nothing of the flow.
HANDOFF := build/handoff
HANDOFF_VIEWS := scripts/handoff_views.txt
HANDOFF_TABLES := build/handoff-tables
HANDOFF_BUILT ?= found
# The package is release 1.2's: the table lock in metal alone on release 1.2's base top, with the
# slice with spares. HANDOFF_TOP_DIR=build/vrf_eco, HANDOFF_TOP_CONFIG=signoff/vrf_eco.toml,
# HANDOFF_TOP_LAYOUT=eco, HANDOFF_SLICE_DIR=build/vrf_slice, HANDOFF_SLICE_CONFIG=signoff/vrf_slice.toml
# and HANDOFF_SLICE_LAYOUT=slice give release 1.1's.
HANDOFF_SLICE_DIR ?= build/vrf_slice_spare
HANDOFF_SLICE_CONFIG ?= signoff/vrf_slice_spare.toml
HANDOFF_SLICE_LAYOUT ?= slice-spare
HANDOFF_SLICE_SIGNOFF ?= build/signoff/$(basename $(notdir $(HANDOFF_SLICE_CONFIG)))
HANDOFF_TOP_DIR ?= build/vrf_meco
HANDOFF_TOP_CONFIG ?= signoff/vrf_meco.toml
HANDOFF_TOP_LAYOUT ?= meco
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(basename $(notdir $(HANDOFF_TOP_CONFIG)))
HANDOFF_FLAT ?= build/flat$(if $(filter build/vrf,$(HANDOFF_TOP_DIR)),,_$(patsubst vrf_%,%,$(notdir $(HANDOFF_TOP_DIR))))

# Neither sign-off configuration lists corners, so each reads the kit's three.
HANDOFF_CORNERS := SS TT FF
HANDOFF_SLICE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)

# PARASITICS
# Each sign-off writes the parasitics that it reads into its run folder, and runs again when the
# layout is newer than them. The top's runs here without signoff-top, which would run the slice's
# sign-off a second time.
$(HANDOFF_SLICE_SPEF) &: $(HANDOFF_SLICE_DIR)/final/vrf_slice.gds
	$(SIGNOFF) run $(HANDOFF_SLICE_CONFIG) -j $(SIGNOFF_JOBS)

$(HANDOFF_TOP_SPEF) &: $(HANDOFF_TOP_DIR)/final/vrf.gds $(HANDOFF_SLICE_SPEF) $(SLICE_POWER_LIB)
	$(SIGNOFF) run $(HANDOFF_TOP_CONFIG) -j $(SIGNOFF_JOBS)

# PACKAGE
# The slice first, in a make of its own: the top's rules pick the slice's views when make reads them.
# The flat reports are of the packaged top's layout, in a make of their own for the same reason.
handoff:
	$(MAKE) slice
	$(MAKE) $(HANDOFF_SLICE_LAYOUT)
	$(MAKE) $(HANDOFF_TOP_LAYOUT)
	$(MAKE) flat-timing clock-report FLAT_TOP_DIR=$(HANDOFF_TOP_DIR) CHECK_SLICE_DIR=$(HANDOFF_SLICE_DIR)
	$(MAKE) handoff-views

handoff-views: HANDOFF_BUILT := flow
handoff-views: $(HANDOFF_SLICE_LAYOUT) $(HANDOFF_TOP_LAYOUT) $(HANDOFF_SLICE_SPEF) $(HANDOFF_TOP_SPEF) .WAIT handoff-package .WAIT check-handoff

handoff-package:
	mkdir -p $(HANDOFF_TABLES)
	$(CHECK_PYTHON) scripts/slice_budgets.py ports $(SLICE_SDC) signoff/vrf_slice.toml $(HANDOFF_TABLES)/port_budgets.txt
	$(CHECK_PYTHON) scripts/slice_budgets.py clock $(HANDOFF_FLAT)/clock.rpt $(HANDOFF_TABLES)/clock_budgets.txt
	$(CHECK_PYTHON) scripts/spare_map.py $(HANDOFF_TOP_DIR)/final/vrf.def $(HANDOFF_TABLES)/vrf_spares.txt
	$(CHECK_PYTHON) scripts/spare_map.py $(HANDOFF_SLICE_DIR)/final/vrf_slice.def $(HANDOFF_TABLES)/vrf_slice_spares.txt
	$(call spare_picture,$(HANDOFF_TOP_DIR)/final/vrf.def,$(HANDOFF_TABLES)/vrf_spares.png)
	$(CHECK_PYTHON) scripts/handoff_package.py $(HANDOFF_VIEWS) $(HANDOFF) --built $(HANDOFF_BUILT) \
	  --path tables=$(HANDOFF_TABLES) --path slice_signoff=$(HANDOFF_SLICE_SIGNOFF) --path top_signoff=$(HANDOFF_TOP_SIGNOFF) \
	  --path slice=$(HANDOFF_SLICE_DIR) \
	  --path top=$(HANDOFF_TOP_DIR) --path flat=$(HANDOFF_FLAT) \
	  --report $(HANDOFF_SLICE_SIGNOFF)/report.json --report $(HANDOFF_TOP_SIGNOFF)/report.json

# SPARE PICTURE
# $(call spare_picture,DEF,PNG): the top's spare cells alone beside the slices.
define spare_picture
mkdir -p $(dir $(2))
LEVEL_CONFIG=flow/vrf.cfg.tcl SLICE_DIR=$(HANDOFF_SLICE_DIR) IMAGE_DEF=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  $(PICTURE) -no_splash -exit flow/spare/picture.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
grep '^picture:' $(2).log
endef

spare-picture:
	$(call spare_picture,$(HANDOFF_TOP_DIR)/final/vrf.def,build/spare_picture/vrf_spares.png)
	convert build/spare_picture/vrf_spares.png -resize 1000x1000 -colors 64 -strip -define png:exclude-chunks=date,time \
	  PNG8:doc/images/spares_top.png

.PHONY: handoff handoff-views handoff-package spare-picture
