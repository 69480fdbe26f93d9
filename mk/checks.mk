# PROJECT CHECKS
# Floorplan, scan and target checks that sign-off does not make, on the DEF of each level.
# The floorplan checks read the placed DEF, the target checks the latest DEF after hold repair.
CHECK_PYTHON ?= python3
CHECK_CASES := tests/cases/floorplan
CHECK_SLICE_PLACED ?= build/vrf_slice/placed/vrf_slice.def
CHECK_TOP_PLACED ?= build/vrf/placed/vrf.def
CHECK_SLICE_DEF ?= $(or $(lastword $(wildcard $(foreach stage,cts route routed final,build/vrf_slice/$(stage)/vrf_slice.def))), \
  build/vrf_slice/cts/vrf_slice.def)
CHECK_TOP_DEF ?= $(or $(lastword $(wildcard $(foreach stage,cts route routed final,build/vrf/$(stage)/vrf.def))), \
  build/vrf/route/vrf.def)
# The top reads the slice's abstract once it is built, else the stand-in (mk/top.mk).
CHECK_SLICE_LEF ?= $(or $(TOP_SLICE_LEF),build/vrf/stand-in/vrf_slice_standin.lef)

check-floorplan-slice:
	$(CHECK_PYTHON) scripts/check_floorplan.py slice $(CHECK_SLICE_PLACED) flow/vrf_slice.cfg.tcl

check-floorplan-top:
	$(CHECK_PYTHON) scripts/check_floorplan.py top $(CHECK_TOP_PLACED) flow/vrf.cfg.tcl --lef $(CHECK_SLICE_LEF)

check-targets-slice:
	$(CHECK_PYTHON) scripts/check_targets.py slice $(CHECK_SLICE_DEF)

check-targets-top:
	$(CHECK_PYTHON) scripts/check_targets.py top $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF)

# SRAM PIN MARKERS
# The top's DRC markers of M4.W.3 lie on the SRAMs' M4 supply bars inside the slices, which the
# sign-off cannot attribute at the top (signoff/pending); this holds every one of them to those
# bars, on the last whole sign-off of the top.
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_MARKER_RULES := M4.W.3
SRAM_MARKER_CASES := tests/cases/sram_markers
check-sram-markers:
	$(CHECK_PYTHON) scripts/check_sram_pin_markers.py build/signoff/vrf/drc/violations.txt build/vrf/final/vrf.def \
	  build/vrf_slice/final/vrf_slice.def $(SRAM_LEF) $(SRAM_MARKER_RULES)

# Markers on the bars pass; one elsewhere, a line that is no marker, or no marker at all fails.
check-sram-markers-selftest:
	@passed=0; failed=0; \
	for case in inside:0 outside:1 garbled:1 empty:1; do \
		name=$${case%%:*}; code=$${case##*:}; \
		$(CHECK_PYTHON) scripts/check_sram_pin_markers.py $(SRAM_MARKER_CASES)/$$name.txt $(SRAM_MARKER_CASES)/top.def \
		  $(SRAM_MARKER_CASES)/slice.def $(SRAM_LEF) $(SRAM_MARKER_RULES) > /dev/null 2>&1; \
		result=$$?; \
		if [ $$result -eq $$code ]; then echo "expected  sram markers $$name exit $$result"; passed=$$((passed + 1)); \
		else echo "WRONG     sram markers $$name exit $$result, wanted $$code"; failed=$$((failed + 1)); fi; \
	done; \
	echo "check-sram-markers-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SELF TEST
# Every bad input must fail with its own exit code and message, and every good one pass.
check-selftest: check-sram-markers-selftest
	@passed=0; failed=0; \
	while read -r check level layout settings code pattern; do \
		case "$$check" in ''|'#'*) continue;; esac; \
		arguments="$$level $(CHECK_CASES)/$$layout"; \
		[ "$$settings" = - ] || arguments="$$arguments $(CHECK_CASES)/$$settings"; \
		[ "$$level" = top ] && arguments="$$arguments --lef $(CHECK_CASES)/vrf_slice.lef"; \
		output=$$($(CHECK_PYTHON) scripts/check_$$check.py $$arguments 2>&1); \
		result=$$?; \
		name="$$check $$level $$layout $$settings"; \
		if [ $$result -eq $$code ] && printf '%s\n' "$$output" | grep -Eq -- "$$pattern"; then \
			printf 'expected  %-62s exit %s\n' "$$name" $$result; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     %-62s exit %s, wanted %s and /%s/\n' "$$name" $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(CHECK_CASES)/cases.txt; \
	echo "check-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: check-floorplan-slice check-floorplan-top check-targets-slice check-targets-top check-selftest \
  check-sram-markers check-sram-markers-selftest
