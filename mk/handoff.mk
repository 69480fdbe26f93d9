# HAND-OFF PACKAGE
# The customer's views of both levels in build/handoff/, from committed files and built results,
# with a manifest of their checksums. handoff-package and check-handoff run nothing of the flow.
HANDOFF := build/handoff
HANDOFF_VIEWS := scripts/handoff_views.txt
HANDOFF_TABLES := build/handoff-tables
HANDOFF_SLICE_SIGNOFF ?= build/signoff/vrf_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/vrf
HANDOFF_BUILT ?= found

# Neither sign-off configuration lists corners, so each reads the kit's three.
HANDOFF_CORNERS := SS TT FF
HANDOFF_SLICE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),build/signoff/vrf_slice/parasitics/$(corner).spef)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),build/signoff/vrf/parasitics/$(corner).spef)

# PARASITICS
# Each sign-off writes the parasitics that it reads into its run folder, and runs again when the
# layout is newer than them. The top's runs here without signoff-top, which would run the slice's
# sign-off a second time.
$(HANDOFF_SLICE_SPEF) &: build/vrf_slice/final/vrf_slice.gds
	$(MAKE) --no-print-directory signoff-slice

$(HANDOFF_TOP_SPEF) &: build/vrf/final/vrf.gds $(HANDOFF_SLICE_SPEF) $(SLICE_POWER_LIB)
	$(SIGNOFF) run signoff/vrf.toml -j $(SIGNOFF_JOBS)

# PACKAGE
# The slice first, in a make of its own: the top's rules pick the slice's views when make reads them.
handoff:
	$(MAKE) slice
	$(MAKE) handoff-views

handoff-views: HANDOFF_BUILT := flow
handoff-views: slice top-final flat-timing clock-report $(HANDOFF_SLICE_SPEF) $(HANDOFF_TOP_SPEF) .WAIT handoff-package .WAIT check-handoff

handoff-package:
	mkdir -p $(HANDOFF_TABLES)
	$(CHECK_PYTHON) scripts/slice_budgets.py ports $(SLICE_SDC) signoff/vrf_slice.toml $(HANDOFF_TABLES)/port_budgets.txt
	$(CHECK_PYTHON) scripts/slice_budgets.py clock $(FLAT_DIR)/clock.rpt $(HANDOFF_TABLES)/clock_budgets.txt
	$(CHECK_PYTHON) scripts/handoff_package.py $(HANDOFF_VIEWS) $(HANDOFF) --built $(HANDOFF_BUILT) \
	  --path tables=$(HANDOFF_TABLES) --path slice_signoff=$(HANDOFF_SLICE_SIGNOFF) --path top_signoff=$(HANDOFF_TOP_SIGNOFF) \
	  --report $(HANDOFF_SLICE_SIGNOFF)/report.json --report $(HANDOFF_TOP_SIGNOFF)/report.json

.PHONY: handoff handoff-views handoff-package
