# RELEASE 1.2
# Table lock under write protect, made in metal alone on spare cells of release 1.2's base top.
# rtl/, model/ and tb/ stay as they are: release 1.1's patches, then eco/table_lock's, are applied
# to a copy of its own here, and release 1.1's copy is not touched.
MECO := vrf_meco
MECO_DIR := build/$(MECO)
MECO_SRC := $(MECO_DIR)/src
MECO_PATCHES := $(ECO_PATCHES) eco/table_lock/rtl.patch eco/table_lock/model.patch eco/table_lock/tb.patch

# PATCHED COPY
# An empty patch (no change to that part) is skipped.
$(MECO_SRC)/applied: $(MECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl model tb $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -d $(MECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

meco-src: $(MECO_SRC)/applied

.PHONY: meco-src

# SYNTHESIS
# The patched RTL with the slice with spares as its black box. Its netlist is the reference of the
# equivalence check of release 1.2.
MECO_RTL = $(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(TOP_RTL))
MECO_SLICE_LIB = $(SPARE_SLICE_DIR)/abstract/vrf_slice_slow.lib
MECO_SLICE_LEF = $(SPARE_SLICE_DIR)/abstract/vrf_slice.lef
MECO_SYNTH_SETTINGS = SYNTH_TOP=vrf SYNTH_FILES="$(MECO_RTL)" SYNTH_SDC=$(TOP_SDC) \
  SYNTH_BLACKBOXES=vrf_slice SYNTH_BLACKBOX_LIBS=$(MECO_SLICE_LIB) SYNTH_BLACKBOX_LEFS=$(MECO_SLICE_LEF)

$(MECO_DIR)/synth/inputs.sha: $(MECO_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(MECO_RTL) $(TOP_SDC) $(MECO_SLICE_LIB) $(MECO_SLICE_LEF) tools/synth.tcl flow/common/platform.tcl

$(MECO_DIR)/synth/vrf.v: $(MECO_DIR)/synth/inputs.sha
	$(call synthesize,$(MECO_DIR)/synth,$(MECO_SYNTH_SETTINGS))

meco-synth: $(MECO_DIR)/synth/vrf.v

$(MECO_DIR)/synth/vrf.v: THREADS := 4

.PHONY: meco-synth

# REWIRE PLAN
# The spare top's final database and the synthesized netlist are dumped as connections, and
# scripts/meco_plan.py finds the packet's issue and the lock's terms by signature and builds the
# enable from free spares near them.
MECO_BASE := build/vrf_spare/final/vrf.odb
MECO_SETTINGS := SLICE_DIR=build/vrf_slice_spare

$(MECO_DIR)/dump/base.txt: $(MECO_BASE) flow/eco/netlist_dump.tcl
	mkdir -p $(dir $@)
	$(MECO_SETTINGS) DUMP_DB=$< DUMP_OUT=$@.part $(PNR) -no_splash -threads 4 -exit flow/eco/netlist_dump.tcl > $(dir $@)base.log 2>&1 \
	  || { tail -20 $(dir $@)base.log; exit 1; }
	mv $@.part $@

$(MECO_DIR)/dump/synth.txt: $(MECO_DIR)/synth/vrf.v flow/eco/netlist_dump.tcl
	mkdir -p $(dir $@)
	$(MECO_SETTINGS) DUMP_NETLIST=$< DUMP_OUT=$@.part $(PNR) -no_splash -threads 4 -exit flow/eco/netlist_dump.tcl > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	mv $@.part $@

$(MECO_DIR)/plan.txt: $(MECO_DIR)/dump/base.txt $(MECO_DIR)/dump/synth.txt eco/table_lock/lock.txt scripts/meco_plan.py scripts/eco_patch.py
	python3 scripts/meco_plan.py $(MECO_DIR)/dump/base.txt $(MECO_DIR)/dump/synth.txt build/vrf_spare/final/vrf.def \
	  eco/table_lock/lock.txt $@.part --claimed $(MECO_DIR)/claimed.txt --ignore-port 'scan_out*' --liberty $(ECO_LIBERTY) \
	  > $(MECO_DIR)/plan.log 2>&1 || { tail -20 $(MECO_DIR)/plan.log; exit 1; }
	cat $(MECO_DIR)/plan.log
	mv $@.part $@

meco-plan: $(MECO_DIR)/plan.txt

.PHONY: meco-plan

# LAYOUT
# Metal and vias alone: the plan's nets are routed again on the base, whose cells and fill stay.
$(MECO_DIR)/final/inputs.sha: $(MECO_DIR)/plan.txt FORCE
	@scripts/stamp.sh $@ $< $(MECO_BASE) $(TOP_SETUP) $(TOP_SDC) flow/meco/rewire.tcl flow/common/reports.tcl scripts/scan_chains.tcl

$(MECO_DIR)/final/vrf.odb: $(MECO_DIR)/final/inputs.sha
	$(call pnr_step,flow/meco/rewire.tcl,$(MECO_DIR)/final/rewire.log,$(MECO_SETTINGS) MECO_BASE=$(MECO_BASE) MECO_DIR=$(MECO_DIR) MECO_PLAN=$(MECO_DIR)/plan.txt)

$(MECO_DIR)/final/vrf.gds: $(MECO_DIR)/final/vrf.odb
	$(call gds_merge,vrf,$(MECO_DIR)/final/vrf.def,$(SPARE_TOP_LEF_FILES),$(SPARE_TOP_GDS_FILES),$@)

meco: $(MECO_DIR)/final/vrf.gds

$(MECO_DIR)/final/vrf.odb: THREADS := 6

.PHONY: meco

# PLAN ON BAD INPUTS
# A lock file with two protect bits swapped must leave sinks that differ, and one that misnames a
# term or names no issue net must stop the plan, each with its own message.
MECO_CASES := tests/cases/meco
meco-plan-selftest: $(MECO_DIR)/dump/base.txt $(MECO_DIR)/dump/synth.txt
	@mkdir -p $(MECO_DIR)/cases
	@passed=0; failed=0; \
	while read -r lock code pattern; do \
		case "$$lock" in ''|'#'*) continue;; esac; \
		output=$$(python3 scripts/meco_plan.py $(MECO_DIR)/dump/base.txt $(MECO_DIR)/dump/synth.txt build/vrf_spare/final/vrf.def \
		  $(MECO_CASES)/$$lock $(MECO_DIR)/cases/$$lock.plan --ignore-port 'scan_out*' --liberty $(ECO_LIBERTY) 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && [ ! -e $(MECO_DIR)/cases/$$lock.plan ] && printf '%s\n' "$$output" | grep -Fq -- "$$pattern"; then \
			printf 'expected  meco plan %-14s exit %s  %s\n' $$lock $$result "$$(printf '%s\n' "$$output" | grep -F -- "$$pattern")"; \
			passed=$$((passed + 1)); \
		else \
			printf 'WRONG     meco plan %-14s exit %s, wanted %s and "%s"\n' $$lock $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | tail -3 | sed 's/^/    /'; failed=$$((failed + 1)); \
		fi; \
	done < $(MECO_CASES)/cases.txt; \
	echo "meco-plan-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: meco-plan-selftest
