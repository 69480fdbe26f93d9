# RELEASE 1.1 ECO
# Write protect per warp, made on release 1.0's routed top. The frozen design's rtl/, model/ and
# tb/ stay as they are; eco/ holds the change as patches, applied here to a copy.
ECO := vrf_eco
ECO_TOP := vrf
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_ORIGINALS := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

# PATCHED COPY
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# SYNTHESIS
# The patched RTL with release 1.0's settings and slice views. Its netlist is the reference of the
# ECO's equivalence checks, and the source of the logic that the ECO adds.
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_SYNTH_SETTINGS = SYNTH_TOP=$(ECO_TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) \
  SYNTH_BLACKBOXES=vrf_slice SYNTH_BLACKBOX_LIBS=$(TOP_SLICE_LIB) SYNTH_BLACKBOX_LEFS=$(TOP_SLICE_LEF)

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) tools/synth.tcl flow/common/platform.tcl

$(ECO_DIR)/synth/$(ECO_TOP).v: $(ECO_DIR)/synth/inputs.sha
	$(call synthesize,$(ECO_DIR)/synth,$(ECO_SYNTH_SETTINGS))

eco-synth: $(ECO_DIR)/synth/$(ECO_TOP).v

.PHONY: eco-synth

# PATCH
# Release 1.0's final database is the start. Both netlists are dumped as connections, and the
# patch lists the cells that the changed RTL needs beyond what the start already computes.
ECO_START := build/$(ECO_TOP)/final/$(ECO_TOP).odb
ECO_LIBERTY = $(foreach vt,R L SL,$(filter %_$(vt)VT_SS_nldm_211120.lib.gz %_$(vt)VT_SS_nldm_220122.lib.gz %_$(vt)VT_SS_nldm_220123.lib,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_*)))
ECO_SETUP = $(TOP_SETUP) flow/common/reports.tcl

$(ECO_DIR)/dump/start.txt: $(ECO_START) flow/eco/netlist_dump.tcl
	mkdir -p $(dir $@)
	DUMP_DB=$< DUMP_OUT=$@.part $(PNR) -no_splash -threads $(THREADS) -exit flow/eco/netlist_dump.tcl > $(dir $@)start.log 2>&1 \
	  || { tail -20 $(dir $@)start.log; exit 1; }
	mv $@.part $@

$(ECO_DIR)/dump/synth.txt: $(ECO_DIR)/synth/$(ECO_TOP).v flow/eco/netlist_dump.tcl
	mkdir -p $(dir $@)
	DUMP_NETLIST=$< DUMP_OUT=$@.part $(PNR) -no_splash -threads $(THREADS) -exit flow/eco/netlist_dump.tcl > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	mv $@.part $@

$(ECO_DIR)/patch.txt: $(ECO_DIR)/dump/start.txt $(ECO_DIR)/dump/synth.txt scripts/eco_patch.py
	python3 scripts/eco_patch.py $(ECO_DIR)/dump/start.txt $(ECO_DIR)/dump/synth.txt $@.part --ignore-port 'scan_out*' --liberty $(ECO_LIBERTY) \
	  > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	tail -3 $(ECO_DIR)/patch.log
	mv $@.part $@

# LAYOUT
$(ECO_DIR)/patched/inputs.sha: $(ECO_DIR)/patch.txt FORCE
	@scripts/stamp.sh $@ $< $(ECO_START) $(ECO_SETUP) $(TOP_SDC) flow/eco/patch.tcl

$(ECO_DIR)/patched/$(ECO_TOP).odb: $(ECO_DIR)/patched/inputs.sha
	$(call pnr_step,flow/eco/patch.tcl,$(ECO_DIR)/patched/patch.log,ECO_START=$(ECO_START) ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch.txt)

$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/patched/$(ECO_TOP).odb FORCE
	@scripts/stamp.sh $@ $< $(ECO_SETUP) $(TOP_SDC) flow/eco/final.tcl scripts/scan_chains.tcl

$(ECO_DIR)/final/$(ECO_TOP).odb: $(ECO_DIR)/final/inputs.sha
	$(call pnr_step,flow/eco/final.tcl,$(ECO_DIR)/final/final.log,ECO_DIR=$(ECO_DIR))

$(ECO_DIR)/final/$(ECO_TOP).gds: $(ECO_DIR)/final/$(ECO_TOP).odb build/vrf_slice/final/vrf_slice.gds
	$(call gds_merge,$(ECO_TOP),$(ECO_DIR)/final/$(ECO_TOP).def,$(TOP_LEF_FILES),$(TOP_GDS_FILES),$@)

eco-patch: $(ECO_DIR)/patch.txt
eco-layout: $(ECO_DIR)/patched/$(ECO_TOP).odb
eco: $(ECO_DIR)/final/$(ECO_TOP).gds

$(ECO_DIR)/dump/start.txt $(ECO_DIR)/dump/synth.txt $(ECO_DIR)/patched/$(ECO_TOP).odb $(ECO_DIR)/final/$(ECO_TOP).odb: THREADS := 4

.PHONY: eco-patch eco-layout eco

# PATCH ON BAD INPUTS
# Small dumps in tests/cases/eco: a change that must give one new gate, one new register, one
# rewired pin and one removed gate; an output that changes, which the patch does not rewire; a
# garbled dump; and matching on one random bit, which pairs wrong nets, so the check on fresh words
# must stop it.
ECO_CASES := tests/cases/eco
eco-patch-selftest:
	@mkdir -p $(ECO_DIR)/cases
	@passed=0; failed=0; \
	for case in new:new:0:"2 cells added (1 registers), 1 pins rewired, 1 cells removed" \
	  output_changed:output_changed:1:"output port y changes" garbled:new:1:"unread line" \
	  one_bit:new:1:"sinks differ after the patch"; do \
	    name=$${case%%:*}; rest=$${case#*:}; new=$${rest%%:*}; rest=$${rest#*:}; code=$${rest%%:*}; says=$${rest#*:}; \
	    old=$(ECO_CASES)/old.txt; bits=; \
	    [ $$name = garbled ] && old=$(ECO_CASES)/garbled.txt; \
	    [ $$name = one_bit ] && bits="--match-bits 1"; \
	    python3 scripts/eco_patch.py $$old $(ECO_CASES)/$$new.txt $(ECO_DIR)/cases/$$name.patch \
	      --liberty $(ECO_LIBERTY) $$bits > $(ECO_DIR)/cases/$$name.log 2>&1; \
	    result=$$?; \
	    if [ $$result -eq $$code ] && grep -q "$$says" $(ECO_DIR)/cases/$$name.log; then \
	      echo "expected  eco patch $$name exit $$result"; passed=$$((passed + 1)); \
	    else echo "WRONG     eco patch $$name exit $$result, wanted $$code and '$$says'"; failed=$$((failed + 1)); fi; \
	done; \
	echo "eco-patch-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: eco-patch-selftest

# SCAN CHAINS AGAINST THE START
# The chains traced from the ECO's database must be release 1.0's chains as stitched at placement,
# with each register that the patch adds just ahead of its chain's end register and nothing else
# moved, so that the scan shift on the traced file also proves the chains release 1.0 was
# stitched with. The files are read as they stand: a missing one fails the check.
ECO_START_CHAINS := build/$(ECO_TOP)/placed/scan_chains.txt
ECO_CHAINS := $(ECO_DIR)/final/scan_chains.txt
ECO_CHAIN_CASES := tests/cases/eco_chains
check-eco-chains:
	python3 scripts/check_eco_chains.py $(ECO_START_CHAINS) $(ECO_CHAINS) $(ECO_DIR)/patch.txt

# Each case in tests/cases/eco_chains/cases.txt must exit with its code and print its pattern.
check-eco-chains-selftest:
	@passed=0; failed=0; \
	while read -r code start eco patch pattern; do \
		case "$$code" in ''|'#'*) continue;; esac; \
		output=$$(python3 scripts/check_eco_chains.py $(ECO_CHAIN_CASES)/$$start $(ECO_CHAIN_CASES)/$$eco \
		  $(ECO_CHAIN_CASES)/$$patch 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && printf '%s\n' "$$output" | grep -Fq -- "$$pattern"; then \
			printf 'expected  eco chains %-18s %-18s exit %s\n' $$eco $$patch $$result; passed=$$((passed + 1)); \
		else \
			printf 'WRONG     eco chains %-18s %-18s exit %s, wanted %s and "%s"\n' $$eco $$patch $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; failed=$$((failed + 1)); \
		fi; \
	done < $(ECO_CHAIN_CASES)/cases.txt; \
	echo "check-eco-chains-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: check-eco-chains check-eco-chains-selftest

# DRC WINDOWS OF THE CHANGE
# The sign-off's DRC reads a draw of the die's windows. This lists the windows that the ECO changed
# (added cells, renewed fill, rewired nets) and how many of them each draw in ECO_DRC_DRAWS read.
ECO_DRC_DRAWS ?= default=build/signoff/$(ECO)/drc
ECO_DRC_CASES := tests/cases/eco_drc
eco-drc-windows:
	$(CHECK_PYTHON) scripts/eco_drc_windows.py 279.72 327.24 $(ECO_START:.odb=.def) $(ECO_DIR)/final/$(ECO_TOP).def $(ECO_DRC_DRAWS)

# Each case of tests/cases/eco_drc/cases.txt must exit with its code and print its pattern.
eco-drc-windows-selftest:
	@passed=0; failed=0; \
	while read -r code def pattern; do \
		case "$$code" in ''|'#'*) continue;; esac; \
		output=$$($(CHECK_PYTHON) scripts/eco_drc_windows.py 40 30 $(ECO_DRC_CASES)/start.def $(ECO_DRC_CASES)/$$def 2>&1); \
		result=$$?; \
		if [ $$result -eq $$code ] && printf '%s\n' "$$output" | grep -Fq -- "$$pattern"; then \
			printf 'expected  eco drc windows %-18s exit %s\n' $$def $$result; passed=$$((passed + 1)); \
		else \
			printf 'WRONG     eco drc windows %-18s exit %s, wanted %s and "%s"\n' $$def $$result $$code "$$pattern"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; failed=$$((failed + 1)); \
		fi; \
	done < $(ECO_DRC_CASES)/cases.txt; \
	echo "eco-drc-windows-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: eco-drc-windows eco-drc-windows-selftest

# PICTURE
# The cells that the ECO added, alone beside the slices, framed where most of them lie.
eco-picture: $(ECO_DIR)/final/$(ECO_TOP).gds $(ECO_DIR)/dump/start.txt flow/eco/picture.tcl
	grep '^C ' $(ECO_DIR)/dump/start.txt | cut -d ' ' -f 2 > $(ECO_DIR)/start_cells.txt
	LEVEL_CONFIG=flow/vrf.cfg.tcl IMAGE_DEF=$(ECO_DIR)/final/$(ECO_TOP).def IMAGE_PNG=doc/images/eco_cells_top.png \
	  IMAGE_START_CELLS=$(ECO_DIR)/start_cells.txt QT_QPA_PLATFORM=offscreen \
	  $(PICTURE) -no_splash -exit flow/eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -5 $(ECO_DIR)/picture.log; exit 1; }
	grep '^picture:' $(ECO_DIR)/picture.log

.PHONY: eco-picture
