# FLAT TIMING AND CLOCK REPORT
# Both levels read flat: the top's netlist with the slice's netlist linked under each instance,
# and one parasitics file in which each net that crosses a slice pin holds the top's wire and the
# instance's, joined at the pin.
# FLAT_TOP_DIR holds the top's layout, by stage. Another top layout gets a work folder of its own
# (build/vrf_eco gives build/flat_eco), and release 1.0's stays in build/flat.
FLAT_TOP_DIR ?= build/vrf
FLAT_TOP_NAME := $(patsubst vrf_%,%,$(notdir $(patsubst %/,%,$(FLAT_TOP_DIR))))
FLAT_DIR := build/flat$(if $(filter vrf,$(FLAT_TOP_NAME)),,_$(FLAT_TOP_NAME))
# FLAT_STAGE names the top's layout. At final or routed its parasitics are extracted; at an
# earlier stage they are placement estimates, and the reports say so.
FLAT_STAGE ?= final
# One thread a session: most of a session reads files, so four sessions side by side (make -j4)
# finish far sooner than one after another on four threads. Each step's tool is named in
# tools/tools.mk (flat_tool).
FLAT_THREADS ?= 1
# The slice's register insertion budget from its clock pin at SS.
FLAT_SLICE_INSERTION ?= 200
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

FLAT_SLICE_DEF := $(CHECK_SLICE_DIR)/final/vrf_slice.def
FLAT_SLICE_NETLIST := $(CHECK_SLICE_DIR)/final/vrf_slice.v
FLAT_SLICE_LEF := $(CHECK_SLICE_DIR)/abstract/vrf_slice.lef
FLAT_SLICE_LIB := $(CHECK_SLICE_DIR)/abstract/vrf_slice_slow.lib
FLAT_SLICE_SPEF := $(FLAT_DIR)/vrf_slice.spef
FLAT_TOP_DEF := $(FLAT_TOP_DIR)/$(FLAT_STAGE)/vrf.def
FLAT_TOP_SPEF := $(FLAT_DIR)/vrf_$(FLAT_STAGE).spef
FLAT_SPEF := $(FLAT_DIR)/flat_$(FLAT_STAGE).spef
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/final/vrf.v
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/vrf_$(FLAT_STAGE).v
endif
ifneq ($(filter final routed,$(FLAT_STAGE)),)
FLAT_TOP_METHOD := extract
FLAT_PARASITICS := top extracted from its routed layout ($(FLAT_TOP_DIR), $(FLAT_STAGE)), slice extracted from its routed layout, joined at the slice pins
else
FLAT_TOP_METHOD := estimate
FLAT_PARASITICS := ESTIMATE, top from placement ($(FLAT_TOP_DIR), stage $(FLAT_STAGE)), slice extracted from its routed layout, joined at the slice pins
endif
FLAT_SCRIPTS := scripts/flat_design.tcl tools/flat_messages.tcl flow/common/platform.tcl constraints/vrf.sdc
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SPEF) $(FLAT_SCRIPTS)
FLAT_ENVIRONMENT = FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_SPEF=$(FLAT_SPEF) FLAT_PARASITICS="$(FLAT_PARASITICS)"
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# $(call flat_session,STEP,SCRIPT,MODE,CORNER,REPORT[,SETTINGS]): one session; its log lies beside the report.
define flat_session
$(FLAT_ENVIRONMENT) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_REPORT=$(5).part FLAT_SLICE_INSERTION=$(FLAT_SLICE_INSERTION) $(6) \
  $(call flat_tool,$(1),$(2),$(FLAT_THREADS)) > $(basename $(5)).log 2>&1 \
  || { grep -E "^ERROR|^Error" $(basename $(5)).log | tail -20; exit 1; }
mv $(5).part $(5)
endef

# PARASITICS
$(FLAT_SLICE_SPEF): $(FLAT_SLICE_DEF) scripts/flat_parasitics.tcl flow/common/platform.tcl
	mkdir -p $(FLAT_DIR)
	FLAT_DEF=$< FLAT_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef FLAT_LIBS= FLAT_PARASITICS=extract \
	  FLAT_SPEF=$@ FLAT_NETLIST= FLAT_THREADS=$(FLAT_THREADS) \
	  $(call flat_tool,parasitics,scripts/flat_parasitics.tcl,$(FLAT_THREADS)) > $(FLAT_DIR)/vrf_slice_spef.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FLAT_DIR)/vrf_slice_spef.log | tail -20; exit 1; }

# Before the final stage the top's netlist is written from the same layout.
# The slice's abstract is read by path only, since its own rule would rebuild the slice.
$(FLAT_TOP_SPEF): $(FLAT_TOP_DEF) scripts/flat_parasitics.tcl flow/common/platform.tcl
	mkdir -p $(FLAT_DIR)
	FLAT_DEF=$< FLAT_LEFS=$(FLAT_SLICE_LEF) FLAT_LIBS=$(FLAT_SLICE_LIB) FLAT_PARASITICS=$(FLAT_TOP_METHOD) \
	  FLAT_SPEF=$@ FLAT_NETLIST=$(if $(filter final,$(FLAT_STAGE)),,$(FLAT_TOP_NETLIST)) FLAT_THREADS=$(FLAT_THREADS) \
	  $(call flat_tool,parasitics,scripts/flat_parasitics.tcl,$(FLAT_THREADS)) > $(basename $@)_spef.log 2>&1 \
	  || { grep -E "ERROR|Error" $(basename $@)_spef.log | tail -20; exit 1; }

ifneq ($(FLAT_STAGE),final)
$(FLAT_TOP_NETLIST): $(FLAT_TOP_SPEF)
endif

# Each net that meets a slice pin takes that instance's part of the port's net, and the slice's
# other nets follow under each instance's name.
$(FLAT_SPEF): $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) scripts/flat_join.py
	python3 scripts/flat_join.py $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $@.part $(FLAT_SLICES) > $(basename $@)_join.log 2>&1 \
	  || { tail -5 $(basename $@)_join.log; exit 1; }
	mv $@.part $@

# TIMING
# Each mode and corner in a session of its own. Beside its report it writes the table of the paths
# between each slice's spine groups and its port registers, which the clock report reads.
FLAT_SPINE_SCRIPTS := scripts/flat_spine.tcl
$(FLAT_DIR)/timing_%.rpt $(FLAT_DIR)/timing_%.spine: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_SPINE_SCRIPTS)
	$(call flat_session,timing,scripts/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/timing_$*.rpt,\
	  FLAT_SPINE_TABLE=$(FLAT_DIR)/timing_$*.spine.part)
	mv $(FLAT_DIR)/timing_$*.spine.part $(FLAT_DIR)/timing_$*.spine

# The verdict: each run's setup and hold WNS must be 0 or more (scripts/flat_verdict.py).
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/timing_$(run).rpt) scripts/flat_verdict.py
	@python3 scripts/flat_verdict.py timing --summary $(FLAT_DIR)/timing_summary.txt $(filter %.rpt,$^)

# CLOCK REPORT
# Its offset windows take the slack of the spine paths from the flat timing at the same corner.
$(FLAT_DIR)/clock_%.rpt: $(FLAT_INPUTS) scripts/clock_report.tcl $(FLAT_SPINE_SCRIPTS) $(FLAT_DIR)/timing_func_%.spine
	$(call flat_session,clock,scripts/clock_report.tcl,func,$*,$@,FLAT_SPINE_TABLE=$(FLAT_DIR)/timing_func_$*.spine)

# Both corners and the line of their sums; a missed budget leaves the report unmade.
$(FLAT_DIR)/clock.rpt: $(FLAT_DIR)/clock_SS.rpt $(FLAT_DIR)/clock_FF.rpt scripts/flat_verdict.py
	cat $(filter %.rpt,$^) > $@.part
	python3 scripts/flat_verdict.py clock --total $@.part $(filter %.rpt,$^)
	mv $@.part $@

# The verdict, on both corners' reports and on the report that joins them: every budget met.
clock-report: $(FLAT_DIR)/clock.rpt $(FLAT_DIR)/clock_SS.rpt $(FLAT_DIR)/clock_FF.rpt scripts/flat_verdict.py
	@python3 scripts/flat_verdict.py clock $(FLAT_DIR)/clock_SS.rpt $(FLAT_DIR)/clock_FF.rpt
	@python3 scripts/flat_verdict.py clock $(FLAT_DIR)/clock.rpt > $(FLAT_DIR)/clock_verdict.txt \
	  || { cat $(FLAT_DIR)/clock_verdict.txt; exit 1; }

# BAD INPUTS
# Each case of tests/cases/flat/cases.txt must stop the flat run with its own message, in each of
# the steps that it names: timing (scripts/flat_timing.tcl) or clock (scripts/clock_report.tcl),
# each in its step's tool. A timing case writes its table of the spine paths into the cases'
# folder; a clock case reads the real one. The damaged inputs are made from the real ones here and never kept in
# the repository.
FLAT_CASES := tests/cases/flat
FLAT_CASE_DIR := $(FLAT_DIR)/cases

$(FLAT_CASE_DIR)/vrf_without_slice2.v: $(FLAT_TOP_NETLIST) $(FLAT_CASES)/without_slice2.sed
	mkdir -p $(dir $@)
	sed -f $(FLAT_CASES)/without_slice2.sed $< > $@

$(FLAT_CASE_DIR)/vrf_unknown_cell.v: $(FLAT_TOP_NETLIST) $(FLAT_CASES)/unknown_cell.sed
	mkdir -p $(dir $@)
	sed -f $(FLAT_CASES)/unknown_cell.sed $< > $@

$(FLAT_CASE_DIR)/vrf_missing_nets.spef: $(FLAT_SPEF) $(FLAT_CASES)/missing_nets.awk
	mkdir -p $(dir $@)
	awk -f $(FLAT_CASES)/missing_nets.awk $< > $@

$(FLAT_CASE_DIR)/vrf_foreign_names.spef: $(FLAT_SPEF) $(FLAT_CASES)/foreign_names.awk
	mkdir -p $(dir $@)
	awk -f $(FLAT_CASES)/foreign_names.awk $< $< > $@

$(FLAT_CASE_DIR)/vrf_unjoined.spef: $(FLAT_SPEF) $(FLAT_CASES)/unjoined.awk
	mkdir -p $(dir $@)
	awk -f $(FLAT_CASES)/unjoined.awk $< > $@

$(FLAT_CASE_DIR)/spine_without_return.spine: $(FLAT_DIR)/timing_func_SS.spine $(FLAT_CASES)/spine_without_return.sed
	mkdir -p $(dir $@)
	sed -f $(FLAT_CASES)/spine_without_return.sed $< > $@

$(FLAT_CASE_DIR)/spine_bad_slack.spine: $(FLAT_DIR)/timing_func_SS.spine $(FLAT_CASES)/spine_bad_slack.awk
	mkdir -p $(dir $@)
	awk -f $(FLAT_CASES)/spine_bad_slack.awk $< > $@

FLAT_CASE_INPUTS := $(addprefix $(FLAT_CASE_DIR)/,vrf_without_slice2.v vrf_unknown_cell.v vrf_missing_nets.spef \
  vrf_foreign_names.spef vrf_unjoined.spef spine_without_return.spine spine_bad_slack.spine)

# the session of a case in the step $$step, in the step's tool
flat_case_session = case $$step in \
  timing) $(call flat_tool,timing,scripts/flat_timing.tcl,$(FLAT_THREADS));; \
  clock) $(call flat_tool,clock,scripts/clock_report.tcl,$(FLAT_THREADS));; \
  *) echo "ERROR: no step $$step"; exit 2;; esac

flat-selftest: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_report.tcl $(FLAT_SPINE_SCRIPTS) $(FLAT_CASE_INPUTS) \
  $(FLAT_DIR)/timing_func_SS.spine $(FLAT_DIR)/timing_func_FF.spine
	@passed=0; failed=0; \
	while read -r name steps settings code pattern; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		for step in $$(echo $$steps | tr , ' '); do \
			log=$(FLAT_CASE_DIR)/$$name.$$step.log; \
			spine=$(FLAT_DIR)/timing_func_SS.spine; \
			[ $$step = timing ] && spine=$(FLAT_CASE_DIR)/$$name.spine; \
			( export $(FLAT_ENVIRONMENT) FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=$(FLAT_CASE_DIR)/$$name.$$step.rpt \
			    FLAT_CASE_DIR=$(FLAT_CASE_DIR) FLAT_SLICE_INSERTION=$(FLAT_SLICE_INSERTION) \
			    FLAT_SPINE_TABLE=$$spine; \
			  eval "export $$(echo $$settings | tr , ' ')"; \
			  $(flat_case_session) ) < /dev/null > $$log 2>&1; \
			result=$$?; \
			if [ $$result -eq $$code ] && grep -Eq -- "$$pattern" $$log; then \
				printf 'expected  %-32s exit %s\n' "$$name ($$step)" $$result; \
				passed=$$((passed + 1)); \
			else \
				printf 'WRONG     %-32s exit %s, wanted %s and /%s/\n' "$$name ($$step)" $$result $$code "$$pattern"; \
				grep -E "^ERROR|^Error" $$log | tail -5 | sed 's/^/    /'; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done < $(FLAT_CASES)/cases.txt; \
	echo "flat-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# VERDICT ON SUMMARY LINES
# Each case of tests/cases/flat_verdict/cases.txt gives the verdict's kind, its reports (in that
# folder, joined by commas), the exit that it must give and a line that it must print.
FLAT_VERDICT_CASES := tests/cases/flat_verdict
check-flat-verdict-selftest: scripts/flat_verdict.py $(FLAT_VERDICT_CASES)/cases.txt
	@passed=0; failed=0; \
	while read -r name kind reports code pattern; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		files=$$(echo $$reports | tr , '\n' | sed 's|^|$(FLAT_VERDICT_CASES)/|' | tr '\n' ' '); \
		output=$$(python3 scripts/flat_verdict.py $$kind $$files 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && printf '%s\n' "$$output" | grep -Eq -- "$$pattern"; then \
			printf 'expected  %-32s exit %s\n' "$$name ($$kind)" $$result; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     %-32s exit %s, wanted %s and /%s/\n' "$$name ($$kind)" $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(FLAT_VERDICT_CASES)/cases.txt; \
	echo "check-flat-verdict-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: flat-timing clock-report flat-selftest check-flat-verdict-selftest
