# SIGN-OFF
# Rebuilds both levels from the checkout to GDS, then runs the sign-off command on each level, slice
# first since the top's level check reads its report, and the project's own scripts.
SIGNOFF_JOBS ?= 6

signoff: signoff-slice signoff-top signoff-own

signoff-slice: slice
	$(SIGNOFF) run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice top-final
	$(SIGNOFF) run signoff/vrf.toml -j $(SIGNOFF_JOBS)

# The project's own scripts, each for a target that the sign-off command does not measure.
signoff-own: check-floorplan-slice check-floorplan-top check-targets-slice check-targets-top check-sram-markers \
  check-selftest check-power-view sim-x-reset scan-slice scan-top flat-timing clock-report flat-selftest model

.PHONY: signoff signoff-slice signoff-top signoff-own
