# SIGN-OFF
# Rebuilds both levels of release 1.0 from the checkout to GDS, applies release 1.1's ECO to
# release 1.0's top, then runs the sign-off command on the slice, on release 1.0's top and on the
# ECO's top, slice first since the tops' level checks read its report, and the project's own
# scripts on both tops.
# Each step is a make of its own: the top's rules pick the slice's views, and the checks their
# layouts, when make reads them, so from an empty build/ they must be read after the step that
# builds them. The slice's sign-off runs beside the top's flow, and the two tops' sign-offs run
# side by side under make -j2.
SIGNOFF_JOBS ?= 6

# Every tool that the steps below run, checked before the first of them.
SIGNOFF_TOOLS = $(SYNTH) $(PNR) $(SIM) $(EQ) $(PICTURE) $(LAYOUT_VIEWER) $(SIGNOFF) sta verilator rumur \
  python3 tclsh bc patch

signoff-tools:
	@missing=""; \
	for tool in $(SIGNOFF_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "signoff: not installed:$$missing"; exit 1; fi; \
	echo "signoff: all $(words $(SIGNOFF_TOOLS)) tools installed"

# A tool that no machine has must stop it.
signoff-tools-selftest:
	@if $(MAKE) --no-print-directory signoff-tools SIGNOFF_TOOLS="python3 schwabach-missing-tool" > /dev/null 2>&1; then \
	  echo "signoff-tools-selftest: FAIL, a missing tool was not seen"; exit 1; \
	fi; \
	echo "signoff-tools-selftest: a missing tool stops the run, pass"

signoff: signoff-tools
	$(MAKE) slice
	$(MAKE) signoff-slice top-final
	$(MAKE) eco
	$(MAKE) signoff-top signoff-eco
	$(MAKE) signoff-own
	$(MAKE) signoff-own-eco

signoff-slice: slice
	$(SIGNOFF) run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS)

# Run after signoff-slice, whose report the top's level check reads.
signoff-top: top-final
	$(SIGNOFF) run signoff/vrf.toml -j $(SIGNOFF_JOBS)

# Release 1.1's top, after signoff-slice.
signoff-eco: eco
	$(SIGNOFF) run signoff/vrf_eco.toml -j $(SIGNOFF_JOBS)

# The project's own scripts, each for a target that the sign-off command does not measure.
signoff-own: check-floorplan-slice check-floorplan-top check-targets-slice check-targets-top check-sram-markers \
  check-selftest check-power-view sim-x-reset scan-slice scan-top flat-timing clock-report flat-selftest model

# The same on release 1.1's top, and the checks of the change itself.
SIGNOFF_ECO_LAYOUT := CHECK_TOP_DIR=build/vrf_eco CHECK_TOP_SIGNOFF=build/signoff/vrf_eco FLAT_TOP_DIR=build/vrf_eco
signoff-own-eco:
	$(MAKE) check-floorplan-top check-targets-top check-sram-markers scan-top flat-timing clock-report $(SIGNOFF_ECO_LAYOUT)
	$(MAKE) check-eco-chains sim-eco sim-eco-depth2 sim-eco-depth3 sim-eco-simulator sim-eco-x-reset eco-patch-selftest

.PHONY: signoff signoff-slice signoff-top signoff-eco signoff-own signoff-own-eco signoff-tools signoff-tools-selftest
