# SIGN-OFF
# Rebuilds both levels from the checkout to GDS, then runs the sign-off command on each level, slice
# first since the top's level check reads its report, and the project's own scripts.
# Each step is a make of its own: the top's rules pick the slice's views, and the checks their
# layouts, when make reads them, so from an empty build/ they must be read after the step that
# builds them. The slice's sign-off runs beside the top's flow.
SIGNOFF_JOBS ?= 6

signoff:
	$(MAKE) slice
	$(MAKE) signoff-slice top-final
	$(MAKE) signoff-top
	$(MAKE) signoff-own

signoff-slice: slice
	$(SIGNOFF) run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS)

# Run after signoff-slice, whose report the top's level check reads.
signoff-top: top-final
	$(SIGNOFF) run signoff/vrf.toml -j $(SIGNOFF_JOBS)

# The project's own scripts, each for a target that the sign-off command does not measure.
signoff-own: check-floorplan-slice check-floorplan-top check-targets-slice check-targets-top check-sram-markers \
  check-selftest check-power-view sim-x-reset scan-slice scan-top flat-timing clock-report flat-selftest model

.PHONY: signoff signoff-slice signoff-top signoff-own
