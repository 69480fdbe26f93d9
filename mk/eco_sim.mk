# RELEASE 1.1 BENCH
# The bench of the patched copy, with every run of make sim and the protect test. A scratch copy
# can stand in with ECO_SIM_SRC and ECO_SIM_BUILD.
ECO_SIM_SRC = $(ECO_SRC)
ECO_SIM_BUILD = build/tb_eco
ECO_SIM_RUNS = $(SIM_RUNS) protect:1 protect:2
ECO_SIM_FILES = $(addprefix $(ECO_SIM_SRC)/,$(SIM_RTL)) $(SIM_MODELS) $(addprefix $(ECO_SIM_SRC)/,$(SIM_BENCH))

# mk/sim.mk is read after this file, so its lists can only be used inside recipes. The stamp of
# the copy stands for every file in it.
$(ECO_SIM_BUILD)/verilator/obj/bench: $(ECO_SIM_SRC)/applied
	$(call sim_build,$(ECO_SIM_BUILD)/verilator,$(SIM_TOP),$(ECO_SIM_FILES))

sim-eco: $(ECO_SIM_BUILD)/verilator/obj/bench
	$(call sim_runs,$<,$(ECO_SIM_BUILD)/verilator/runs,,$(ECO_SIM_RUNS))

.PHONY: sim-eco

# The same runs with a smaller merge buffer, from the packages in tests/cases/depthN (the change
# does not touch the package). The protect test counts edges without holds and refuses a depth
# under 4, so these builds run release 1.0's tests on the patched RTL, as make sim-depthN does on
# release 1.0's.
$(ECO_SIM_BUILD)/depth%/obj/bench: tests/cases/depth%/vrf_pkg.sv $(ECO_SIM_SRC)/applied
	$(call sim_build,$(ECO_SIM_BUILD)/depth$*,$(SIM_TOP),$< $(filter-out $(ECO_SIM_SRC)/rtl/vrf_pkg.sv,$(ECO_SIM_FILES)))

define sim_eco_depth_target
sim-eco-depth$(1): $(ECO_SIM_BUILD)/depth$(1)/obj/bench
	$$(call sim_runs,$$<,$(ECO_SIM_BUILD)/depth$(1)/runs,+merge_depth=$(1) $$(if $$(filter relaxed,$$(HOLDS)),+allow_holds))
endef
$(foreach depth,2 3,$(eval $(call sim_eco_depth_target,$(depth))))

.PHONY: sim-eco-depth2 sim-eco-depth3

-include tools/eco_sim.mk

# PLANTED FAULTS
# Each patch under eco/faults plants one likely mistake of the change in the patched RTL, with
# paths from the project root. Every one must fail some run of the bench. patch refuses a path
# through the build link, so each is applied in a scratch folder whose build/vrf_eco/src is a real
# copy, which also leaves the shared copy untouched. The change in tests/cases/eco_faults does
# not alter behaviour, and must be reported as not caught.
ECO_FAULT_DIR = eco/faults
ECO_FAULTS = $(basename $(notdir $(wildcard $(ECO_FAULT_DIR)/*.patch)))
ECO_FAULT_BUILD = build/eco_faults

sim-eco-faults: $(ECO_SRC)/applied
	@test -n "$(ECO_FAULTS)" || { echo "faults: no patch under $(ECO_FAULT_DIR)"; exit 1; }
	@failed=0; \
	for fault in $(ECO_FAULTS); do \
		root=$(ECO_FAULT_BUILD)/$$fault; \
		rm -rf $$root; \
		mkdir -p $$root/$(ECO_DIR); \
		cp -r $(ECO_SRC) $$root/$(ECO_DIR)/; \
		if ! patch -d $$root -p1 --batch --no-backup-if-mismatch --quiet < $(ECO_FAULT_DIR)/$$fault.patch; then \
			echo "$$fault: FAIL, the patch does not apply"; failed=1; continue; \
		fi; \
		$(MAKE) --no-print-directory sim-eco ECO_SIM_SRC=$$root/$(ECO_SRC) ECO_SIM_BUILD=$$root/tb > $$root/runs.txt 2>&1; \
		code=$$?; \
		first=$$(grep -m 1 '^[a-z_]*-[0-9]* *FAIL ' $$root/runs.txt); \
		if [ $$code -ne 0 ] && [ -n "$$first" ]; then \
			echo "$$fault: caught, $$first"; \
		else \
			echo "$$fault: FAIL, no run failed, see $$root/runs.txt"; failed=1; \
		fi; \
	done; \
	exit $$failed

.PHONY: sim-eco-faults
