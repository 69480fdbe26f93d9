# RELEASE 1.2 SIMULATOR
# The runs of make sim-meco in Poppy, in four states, and the reset check of tools/sim.mk on
# release 1.2's patched RTL.
MECO_POPPY_FOLDER = $(MECO_SIM_BUILD)/poppy
MECO_POPPY_BENCH = $(SIM) sim $(POPPY_FLAGS) --cache $(MECO_POPPY_FOLDER)/cache -f $(MECO_POPPY_FOLDER)/files.f --top $(SIM_TOP)

$(MECO_POPPY_FOLDER)/files.f: $(MECO_SIM_SRC)/applied
	@mkdir -p $(@D)
	@printf '%s\n' $(MECO_SIM_FILES) > $@

sim-meco-poppy: $(MECO_POPPY_FOLDER)/files.f
	$(call sim_runs,$(MECO_POPPY_BENCH),$(MECO_POPPY_FOLDER)/runs,,$(MECO_SIM_RUNS))

sim-meco-x-reset: $(MECO_POPPY_FOLDER)/files.f
	@mkdir -p $(MECO_POPPY_FOLDER)/x_reset
	@$(MECO_POPPY_BENCH) -f $(X_RESET_CASES)/reset.f +period_ns=$(SIM_PERIOD_NS) > $(MECO_POPPY_FOLDER)/x_reset/reset.log 2>&1; \
	if grep -qx 'BENCH PASS' $(MECO_POPPY_FOLDER)/x_reset/reset.log && ! grep -q 'BENCH FAIL' $(MECO_POPPY_FOLDER)/x_reset/reset.log; then \
		echo "x reset: known after reset, pass"; \
	else \
		echo "x reset: FAIL, see $(MECO_POPPY_FOLDER)/x_reset/reset.log"; grep -m 3 'BENCH FAIL\|rror' $(MECO_POPPY_FOLDER)/x_reset/reset.log; exit 1; \
	fi
	@$(MECO_POPPY_BENCH) -f $(X_RESET_CASES)/no_reset.f +period_ns=$(SIM_PERIOD_NS) > $(MECO_POPPY_FOLDER)/x_reset/no_reset.log 2>&1; \
	if grep -q 'BENCH FAIL.*control output unknown' $(MECO_POPPY_FOLDER)/x_reset/no_reset.log; then \
		echo "x reset: unknown outputs seen without reset, pass"; \
	else \
		echo "x reset: FAIL, the run without reset did not report unknown outputs, see $(MECO_POPPY_FOLDER)/x_reset/no_reset.log"; exit 1; \
	fi

.PHONY: sim-meco-poppy sim-meco-x-reset

# The same runs under a name that the make files outside tools/ use.
sim-meco-simulator: sim-meco-poppy

.PHONY: sim-meco-simulator
