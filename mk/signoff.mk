# SIGN-OFF
# Rebuilds from the checkout the chain that release 1.2 needs: release 1.0's slice and top,
# release 1.1's ECO on that top, the slice with spares, release 1.2's base top (release 1.1's top
# with that slice and spares of its own) and release 1.2, the table lock in metal alone. Then the
# sign-off command runs on the three configurations of release 1.2, the slice first since both
# tops' level checks read its report, and the project's own scripts on both new tops. The
# sign-offs of release 1.0's and release 1.1's tops (signoff-top, signoff-eco, signoff-own and
# signoff-own-eco) stay with the commits that released them, and still run from here.
# Each step is a make of its own: the top's rules pick the slice's views, and the checks their
# layouts, when make reads them, so from an empty build/ they must be read after the step that
# builds them. Under make -j4 the two tops' sign-offs and the checks of their layouts run side by side.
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
	$(MAKE) slice-spare top-final
	$(MAKE) signoff-slice-spare eco
	$(MAKE) top-spare
	$(MAKE) meco
	$(MAKE) signoff-spare signoff-meco signoff-own-spare-layout signoff-own-meco-layout
	$(MAKE) signoff-own-spare-markers signoff-own-meco-markers

signoff-slice: slice
	$(SIGNOFF) run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS)

# Run after signoff-slice, whose report the top's level check reads.
signoff-top: top-final
	$(SIGNOFF) run signoff/vrf.toml -j $(SIGNOFF_JOBS)

# Release 1.1's top, after signoff-slice.
signoff-eco: eco
	$(SIGNOFF) run signoff/vrf_eco.toml -j $(SIGNOFF_JOBS)

# Release 1.2: the slice with spares, its base top and the table lock.
signoff-slice-spare: slice-spare
	$(SIGNOFF) run signoff/vrf_slice_spare.toml -j $(SIGNOFF_JOBS)

signoff-spare: top-spare
	$(SIGNOFF) run signoff/vrf_spare.toml -j $(SIGNOFF_JOBS)

signoff-meco: meco
	$(SIGNOFF) run signoff/vrf_meco.toml -j $(SIGNOFF_JOBS)

# The project's own scripts, each for a target that the sign-off command does not measure.
signoff-own: check-floorplan-slice check-floorplan-top check-targets-slice check-targets-top check-sram-markers \
  check-selftest check-power-view sim-x-reset scan-slice scan-top flat-timing clock-report flat-selftest model

# The same on release 1.1's top, and the checks of the change itself.
SIGNOFF_ECO_LAYOUT := CHECK_TOP_DIR=build/vrf_eco CHECK_TOP_SIGNOFF=build/signoff/vrf_eco FLAT_TOP_DIR=build/vrf_eco
signoff-own-eco:
	$(MAKE) check-floorplan-top check-targets-top check-sram-markers scan-top flat-timing clock-report $(SIGNOFF_ECO_LAYOUT)
	$(MAKE) check-eco-chains sim-eco sim-eco-depth2 sim-eco-depth3 sim-eco-simulator sim-eco-x-reset eco-patch-selftest

.PHONY: signoff signoff-slice signoff-top signoff-eco signoff-own signoff-own-eco signoff-tools signoff-tools-selftest

# The same on release 1.2's base top and on release 1.2, with the slice with spares, and the spare
# checks of both levels. The base top's RTL is release 1.1's, so its reset check is release 1.1's.
SIGNOFF_SPARE_SLICE = CHECK_SLICE_DIR=$(SPARE_SLICE_DIR)
SIGNOFF_SPARE_LAYOUT = CHECK_TOP_DIR=build/vrf_spare CHECK_TOP_SIGNOFF=build/signoff/vrf_spare FLAT_TOP_DIR=build/vrf_spare \
  $(SIGNOFF_SPARE_SLICE)
SIGNOFF_MECO_LAYOUT = CHECK_TOP_DIR=build/vrf_meco CHECK_TOP_SIGNOFF=build/signoff/vrf_meco FLAT_TOP_DIR=build/vrf_meco \
  $(SIGNOFF_SPARE_SLICE)
# The checks of the layouts need no sign-off and run beside the tops' sign-offs under make -j4; the
# SRAM markers read each top's DRC markers, so they run after.
signoff-own-spare: signoff-own-spare-layout signoff-own-spare-markers
signoff-own-meco: signoff-own-meco-layout signoff-own-meco-markers

signoff-own-spare-layout:
	$(MAKE) check-spares-slice check-spares-selftest
	$(MAKE) scan-slice $(SIGNOFF_SPARE_SLICE) SCAN_FOLDER=build/scan_slice_spare
	$(MAKE) check-floorplan-top check-targets-top check-spares-top scan-top flat-timing clock-report $(SIGNOFF_SPARE_LAYOUT)
	$(MAKE) sim-eco-x-reset

signoff-own-meco-layout:
	$(MAKE) check-floorplan-top check-targets-top check-spares-top scan-top flat-timing clock-report $(SIGNOFF_MECO_LAYOUT)
	$(MAKE) sim-meco sim-meco-faults sim-meco-simulator sim-meco-x-reset meco-plan-selftest

signoff-own-spare-markers:
	$(MAKE) check-sram-markers $(SIGNOFF_SPARE_LAYOUT)

signoff-own-meco-markers:
	$(MAKE) check-sram-markers $(SIGNOFF_MECO_LAYOUT)

.PHONY: signoff-slice-spare signoff-spare signoff-meco signoff-own-spare signoff-own-meco signoff-own-spare-layout \
  signoff-own-meco-layout signoff-own-spare-markers signoff-own-meco-markers
