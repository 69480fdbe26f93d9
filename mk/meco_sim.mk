# RELEASE 1.2 BENCH
# The bench of release 1.2's patched copy, with every run of make sim and the protect test, which
# holds the table lock's cases. A scratch copy can stand in with MECO_SIM_SRC and MECO_SIM_BUILD.
MECO_SIM_SRC = $(MECO_SRC)
MECO_SIM_BUILD = build/tb_meco
MECO_SIM_RUNS = $(SIM_RUNS) protect:1 protect:2
MECO_SIM_FILES = $(addprefix $(MECO_SIM_SRC)/,$(SIM_RTL)) $(SIM_MODELS) $(addprefix $(MECO_SIM_SRC)/,$(SIM_BENCH))

# mk/sim.mk is read after this file, so its lists can only be used inside recipes. The stamp of
# the copy stands for every file in it.
$(MECO_SIM_BUILD)/verilator/obj/bench: $(MECO_SIM_SRC)/applied
	$(call sim_build,$(MECO_SIM_BUILD)/verilator,$(SIM_TOP),$(MECO_SIM_FILES))

sim-meco: $(MECO_SIM_BUILD)/verilator/obj/bench
	$(call sim_runs,$<,$(MECO_SIM_BUILD)/verilator/runs,,$(MECO_SIM_RUNS))

.PHONY: sim-meco

-include tools/meco_sim.mk

# PLANTED FAULTS
# Each patch under eco/table_lock/faults plants one likely mistake of the table lock in release
# 1.2's copy, with paths from the project root, and every one must fail some run of the bench.
# patch refuses a path through the build link, so each is applied in a scratch folder whose
# build/vrf_meco/src is a real copy, which also leaves the shared copy untouched.
MECO_FAULT_DIR = eco/table_lock/faults
MECO_FAULTS = $(basename $(notdir $(wildcard $(MECO_FAULT_DIR)/*.patch)))
MECO_FAULT_BUILD = build/meco_faults

sim-meco-faults: $(MECO_SRC)/applied
	@test -n "$(MECO_FAULTS)" || { echo "faults: no patch under $(MECO_FAULT_DIR)"; exit 1; }
	@failed=0; \
	for fault in $(MECO_FAULTS); do \
		root=$(MECO_FAULT_BUILD)/$$fault; \
		rm -rf $$root; \
		mkdir -p $$root/$(MECO_DIR); \
		cp -r $(MECO_SRC) $$root/$(MECO_DIR)/; \
		if ! patch -d $$root -p1 --batch --no-backup-if-mismatch --quiet < $(MECO_FAULT_DIR)/$$fault.patch; then \
			echo "$$fault: FAIL, the patch does not apply"; failed=1; continue; \
		fi; \
		$(MAKE) --no-print-directory sim-meco MECO_SIM_SRC=$$root/$(MECO_SRC) MECO_SIM_BUILD=$$root/tb > $$root/runs.txt 2>&1; \
		code=$$?; \
		first=$$(grep -m 1 '^[a-z_]*-[0-9]* *FAIL ' $$root/runs.txt); \
		if [ $$code -ne 0 ] && [ -n "$$first" ]; then \
			echo "$$fault: caught, $$first"; \
		else \
			echo "$$fault: FAIL, no run failed, see $$root/runs.txt"; failed=1; \
		fi; \
	done; \
	exit $$failed

.PHONY: sim-meco-faults
