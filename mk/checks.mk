# PROJECT CHECKS
# Floorplan, scan and target checks that sign-off does not make, on the DEF of each level.
# The floorplan checks read the placed DEF, the target checks the latest DEF after hold repair.
CHECK_PYTHON ?= python3
CHECK_CASES := tests/cases/floorplan
# The slice's folder: release 1.0's, or the slice with spares (build/vrf_slice_spare). The flat
# timing, the clock report, the scan shift and the SRAM markers read the slice from it.
CHECK_SLICE_DIR ?= build/vrf_slice
CHECK_SLICE_PLACED ?= build/vrf_slice/placed/vrf_slice.def
CHECK_SLICE_DEF ?= $(or $(lastword $(wildcard $(foreach stage,cts route routed final,build/vrf_slice/$(stage)/vrf_slice.def))), \
  build/vrf_slice/cts/vrf_slice.def)

# TOP LAYOUT
# Release 1.0's layout unless CHECK_TOP_DIR names another, such as the ECO's (build/vrf_eco), with
# its sign-off in CHECK_TOP_SIGNOFF. The slice is the same in every layout of the top.
CHECK_TOP_DIR ?= build/vrf
CHECK_TOP_SIGNOFF ?= build/signoff/vrf
# empty for release 1.0's layout, else the other layout's folder
CHECK_TOP_OTHER = $(filter-out build/vrf,$(patsubst %/,%,$(CHECK_TOP_DIR)))
# An ECO's layout has no placed stage. Its final DEF stands for it, since its placement is that of
# the layout it was made on with the ECO's cells added.
CHECK_TOP_PLACED ?= $(CHECK_TOP_DIR)/$(if $(wildcard $(CHECK_TOP_DIR)/placed/vrf.def),placed,final)/vrf.def
CHECK_TOP_DEF ?= $(or $(lastword $(wildcard $(foreach stage,cts route routed final,$(CHECK_TOP_DIR)/$(stage)/vrf.def))), \
  $(CHECK_TOP_DIR)/route/vrf.def)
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
	$(CHECK_PYTHON) scripts/check_sram_pin_markers.py $(CHECK_TOP_SIGNOFF)/drc/violations.txt $(CHECK_TOP_DIR)/final/vrf.def \
	  $(CHECK_SLICE_DIR)/final/vrf_slice.def $(SRAM_LEF) $(SRAM_MARKER_RULES)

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

# SCAN CHAIN FILE
# scripts/scan_chains.tcl traces the chains of a routed database. On release 1.0's final database it
# must give every chain the length of the chain file written at placement, and it must stop on each
# broken copy of that database. The placed file is written again once the chain ends are rewired
# (flow/top/place.tcl), so the order should agree as well, and the count of names out of place is
# reported.
SCAN_CHAIN_CASES := tests/cases/scan
SCAN_CHAIN_DIR := build/scan_chains-selftest
SCAN_CHAIN_DATABASE ?= build/vrf/final/vrf.odb
SCAN_CHAIN_REFERENCE ?= build/vrf/placed/scan_chains.txt
scan_chain_trace = SCAN_CHAINS_DB=$(1) SCAN_CHAINS_FILE=$(2) $(PNR) -no_splash -threads 1 -exit scripts/scan_chains.tcl

check-scan-chains-selftest:
	@rm -rf $(SCAN_CHAIN_DIR)
	@mkdir -p $(SCAN_CHAIN_DIR)
	@test -f $(SCAN_CHAIN_DATABASE) && test -f $(SCAN_CHAIN_REFERENCE) \
	  || { echo "check-scan-chains-selftest: $(SCAN_CHAIN_DATABASE) or $(SCAN_CHAIN_REFERENCE) is missing"; exit 1; }
	@passed=0; failed=0; \
	$(call scan_chain_trace,$(SCAN_CHAIN_DATABASE),$(SCAN_CHAIN_DIR)/traced.txt) > $(SCAN_CHAIN_DIR)/traced.log 2>&1; \
	result=$$?; \
	grep '^chain ' $(SCAN_CHAIN_REFERENCE) > $(SCAN_CHAIN_DIR)/reference.lengths; \
	grep -s '^chain ' $(SCAN_CHAIN_DIR)/traced.txt > $(SCAN_CHAIN_DIR)/traced.lengths; \
	if [ $$result -eq 0 ] && [ -s $(SCAN_CHAIN_DIR)/reference.lengths ] \
	  && cmp -s $(SCAN_CHAIN_DIR)/reference.lengths $(SCAN_CHAIN_DIR)/traced.lengths; then \
		moved=$$(diff $(SCAN_CHAIN_REFERENCE) $(SCAN_CHAIN_DIR)/traced.txt | grep -c '^>'); \
		printf 'expected  scan chains %-9s exit 0  %s chains as long as in %s, %s names out of place\n' \
		  traced $$(wc -l < $(SCAN_CHAIN_DIR)/traced.lengths) $(SCAN_CHAIN_REFERENCE) $$moved; \
		passed=$$((passed + 1)); \
	else \
		printf 'WRONG     scan chains %-9s exit %s, wanted 0 and the lengths of %s\n' traced $$result $(SCAN_CHAIN_REFERENCE); \
		diff $(SCAN_CHAIN_DIR)/reference.lengths $(SCAN_CHAIN_DIR)/traced.lengths | head -5 | sed 's/^/    /'; \
		grep 'rror' $(SCAN_CHAIN_DIR)/traced.log | tail -3 | sed 's/^/    /'; \
		failed=$$((failed + 1)); \
	fi; \
	while read -r fault code pattern; do \
		case "$$fault" in ''|'#'*) continue;; esac; \
		SCAN_BREAK=$$fault SCAN_BREAK_DB=$(SCAN_CHAIN_DATABASE) SCAN_BREAK_CHAINS=$(SCAN_CHAIN_DIR)/traced.txt \
		  SCAN_BREAK_OUT=$(SCAN_CHAIN_DIR)/$$fault.odb $(PNR) -no_splash -threads 1 -exit $(SCAN_CHAIN_CASES)/break_scan_chain.tcl \
		  > $(SCAN_CHAIN_DIR)/$$fault.break.log 2>&1 \
		  && $(call scan_chain_trace,$(SCAN_CHAIN_DIR)/$$fault.odb,$(SCAN_CHAIN_DIR)/$$fault.txt) > $(SCAN_CHAIN_DIR)/$$fault.log 2>&1; \
		result=$$?; \
		message=$$(grep -E -m 1 -- "$$pattern" $(SCAN_CHAIN_DIR)/$$fault.log | sed 's/^.*scan_chains: //'); \
		if [ -f $(SCAN_CHAIN_DIR)/$$fault.odb ] && [ $$result -eq $$code ] && [ -n "$$message" ] && [ ! -e $(SCAN_CHAIN_DIR)/$$fault.txt ]; then \
			printf 'expected  scan chains %-9s exit %s  %s\n' $$fault $$result "$$message"; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     scan chains %-9s exit %s, wanted %s and /%s/\n' $$fault $$result $$code "$$pattern"; \
			grep -h 'rror' $(SCAN_CHAIN_DIR)/$$fault.break.log $(SCAN_CHAIN_DIR)/$$fault.log 2>/dev/null | tail -3 | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(SCAN_CHAIN_CASES)/cases.txt; \
	echo "check-scan-chains-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 1 ]

# HAND-OFF PACKAGE
# Every view of the list is in the package's manifest, and every file of the manifest is there, not
# empty and with its checksum.
check-handoff:
	$(CHECK_PYTHON) scripts/check_handoff.py $(HANDOFF) $(HANDOFF_VIEWS)

# A small package of committed files and budget tables must pass, and each broken copy of it fail
# with its own message. Bad inputs of the budget tables must stop them before a table is written.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_DIR := build/handoff-selftest
check-handoff-selftest:
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)/tables $(HANDOFF_CASE_DIR)/cases
	@$(CHECK_PYTHON) scripts/slice_budgets.py ports $(SLICE_SDC) signoff/vrf_slice.toml $(HANDOFF_CASE_DIR)/tables/port_budgets.txt
	@$(CHECK_PYTHON) scripts/slice_budgets.py clock $(HANDOFF_CASES)/clock.rpt $(HANDOFF_CASE_DIR)/tables/clock_budgets.txt
	@$(CHECK_PYTHON) scripts/handoff_package.py $(HANDOFF_CASES)/views.txt $(HANDOFF_CASE_DIR)/complete \
	  --path tables=$(HANDOFF_CASE_DIR)/tables
	@passed=0; failed=0; \
	while read -r name file action code pattern; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		copy=$(HANDOFF_CASE_DIR)/cases/$$name; \
		cp -r $(HANDOFF_CASE_DIR)/complete $$copy; \
		case "$$action" in \
			remove) rm $$copy/$$file;; \
			empty) : > $$copy/$$file;; \
			edit) sed -i '1s/^./~/' $$copy/$$file;; \
			add) echo extra > $$copy/$$file;; \
			unlist) rm $$copy/$$file; \
				awk -F '\t' -v file=$$file '$$1 != file' $$copy/MANIFEST > $$copy/MANIFEST.new; \
				mv $$copy/MANIFEST.new $$copy/MANIFEST;; \
		esac; \
		output=$$($(CHECK_PYTHON) scripts/check_handoff.py $$copy $(HANDOFF_CASES)/views.txt 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && printf '%s\n' "$$output" | grep -Eq -- "$$pattern"; then \
			printf 'expected  handoff %-12s exit %s  %s\n' "$$name" $$result "$$(printf '%s\n' "$$output" | grep -E -- "$$pattern")"; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     handoff %-12s exit %s, wanted %s and /%s/\n' "$$name" $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(HANDOFF_CASES)/cases.txt; \
	while read -r name table input recipe code pattern; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		sed -f $(HANDOFF_CASES)/$$recipe $$input > $(HANDOFF_CASE_DIR)/$$name.input; \
		if [ $$table = ports ]; then \
			output=$$($(CHECK_PYTHON) scripts/slice_budgets.py ports $(HANDOFF_CASE_DIR)/$$name.input signoff/vrf_slice.toml \
			  $(HANDOFF_CASE_DIR)/$$name.txt 2>&1); \
		else \
			output=$$($(CHECK_PYTHON) scripts/slice_budgets.py clock $(HANDOFF_CASE_DIR)/$$name.input $(HANDOFF_CASE_DIR)/$$name.txt 2>&1); \
		fi; \
		result=$$?; \
		if [ $$result -eq $$code ] && [ ! -e $(HANDOFF_CASE_DIR)/$$name.txt ] && printf '%s\n' "$$output" | grep -Eq -- "$$pattern"; then \
			printf 'expected  budgets %-12s exit %s  %s\n' "$$name" $$result "$$output"; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     budgets %-12s exit %s, wanted %s and /%s/\n    %s\n' "$$name" $$result $$code "$$pattern" "$$output"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(HANDOFF_CASES)/budgets.txt; \
	echo "check-handoff-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# CONGESTION TILES
# The tiles that the pictures draw from the router's congestion reports (flow/common/overflow.tcl):
# each case must draw exactly its listed tiles, and a missing report must stop the script.
OVERFLOW_CASES := tests/cases/overflow

check-overflow-selftest:
	@passed=0; failed=0; \
	while read -r expected reports; do \
		case "$$expected" in ''|'#'*) continue;; esac; \
		files=; for report in $$reports; do files="$$files $(OVERFLOW_CASES)/$$report"; done; \
		output=$$(TILES_DEF=$(OVERFLOW_CASES)/die.def TILES_REPORTS="$$files" \
		  $(PICTURE) -no_splash -exit scripts/overflow_tiles.tcl 2>&1); \
		result=$$?; \
		tiles=$$(printf '%s\n' "$$output" | grep '^tile ' | sort); \
		if [ "$$expected" = - ]; then \
			[ $$result -ne 0 ]; good=$$?; \
		else \
			[ $$result -eq 0 ] && [ "$$tiles" = "$$(sort $(OVERFLOW_CASES)/$$expected)" ]; good=$$?; \
		fi; \
		if [ $$good -eq 0 ]; then \
			printf 'expected  overflow %-24s exit %s\n' "$$reports" $$result; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     overflow %-24s exit %s, wanted the tiles of %s\n%s\n' "$$reports" $$result "$$expected" "$$tiles"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(OVERFLOW_CASES)/cases.txt; \
	echo "check-overflow-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SELF TEST
# Every bad input must fail with its own exit code and message, and every good one pass.
check-selftest: check-sram-markers-selftest check-handoff-selftest check-overflow-selftest check-flat-verdict-selftest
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
  check-sram-markers check-sram-markers-selftest check-scan-chains-selftest check-handoff check-handoff-selftest \
  check-overflow-selftest
