# HAND-OFF PACKAGE
# The customer's views of both levels in build/handoff/, from committed files and built results,
# with a manifest of their checksums. handoff-package and check-handoff run nothing of the flow.
HANDOFF := build/handoff
HANDOFF_VIEWS := scripts/handoff_views.txt
HANDOFF_TABLES := build/handoff-tables
HANDOFF_SLICE_SIGNOFF ?= build/signoff/vrf_slice
HANDOFF_BUILT ?= found
# The top is release 1.1's, the ECO on release 1.0's routed top. HANDOFF_TOP_DIR=build/vrf,
# HANDOFF_TOP_CONFIG=signoff/vrf.toml and HANDOFF_TOP_LAYOUT=top-final give release 1.0's.
HANDOFF_TOP_DIR ?= build/vrf_eco
HANDOFF_TOP_CONFIG ?= signoff/vrf_eco.toml
HANDOFF_TOP_LAYOUT ?= eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(basename $(notdir $(HANDOFF_TOP_CONFIG)))
HANDOFF_FLAT ?= build/flat$(if $(filter build/vrf,$(HANDOFF_TOP_DIR)),,_$(patsubst vrf_%,%,$(notdir $(HANDOFF_TOP_DIR))))

# Neither sign-off configuration lists corners, so each reads the kit's three.
HANDOFF_CORNERS := SS TT FF
HANDOFF_SLICE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),build/signoff/vrf_slice/parasitics/$(corner).spef)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)

# PARASITICS
# Each sign-off writes the parasitics that it reads into its run folder, and runs again when the
# layout is newer than them. The top's runs here without signoff-top, which would run the slice's
# sign-off a second time.
$(HANDOFF_SLICE_SPEF) &: build/vrf_slice/final/vrf_slice.gds
	$(MAKE) --no-print-directory signoff-slice

$(HANDOFF_TOP_SPEF) &: $(HANDOFF_TOP_DIR)/final/vrf.gds $(HANDOFF_SLICE_SPEF) $(SLICE_POWER_LIB)
	$(SIGNOFF) run $(HANDOFF_TOP_CONFIG) -j $(SIGNOFF_JOBS)

# PACKAGE
# The slice first, in a make of its own: the top's rules pick the slice's views when make reads them.
# The flat reports are of the packaged top's layout, in a make of their own for the same reason.
handoff:
	$(MAKE) slice
	$(MAKE) $(HANDOFF_TOP_LAYOUT)
	$(MAKE) flat-timing clock-report FLAT_TOP_DIR=$(HANDOFF_TOP_DIR)
	$(MAKE) handoff-views

handoff-views: HANDOFF_BUILT := flow
handoff-views: slice $(HANDOFF_TOP_LAYOUT) $(HANDOFF_SLICE_SPEF) $(HANDOFF_TOP_SPEF) .WAIT handoff-package .WAIT check-handoff

handoff-package:
	mkdir -p $(HANDOFF_TABLES)
	$(CHECK_PYTHON) scripts/slice_budgets.py ports $(SLICE_SDC) signoff/vrf_slice.toml $(HANDOFF_TABLES)/port_budgets.txt
	$(CHECK_PYTHON) scripts/slice_budgets.py clock $(HANDOFF_FLAT)/clock.rpt $(HANDOFF_TABLES)/clock_budgets.txt
	$(CHECK_PYTHON) scripts/handoff_package.py $(HANDOFF_VIEWS) $(HANDOFF) --built $(HANDOFF_BUILT) \
	  --path tables=$(HANDOFF_TABLES) --path slice_signoff=$(HANDOFF_SLICE_SIGNOFF) --path top_signoff=$(HANDOFF_TOP_SIGNOFF) \
	  --path top=$(HANDOFF_TOP_DIR) --path flat=$(HANDOFF_FLAT) \
	  --report $(HANDOFF_SLICE_SIGNOFF)/report.json --report $(HANDOFF_TOP_SIGNOFF)/report.json

.PHONY: handoff handoff-views handoff-package
