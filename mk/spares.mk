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
