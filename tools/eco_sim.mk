# RELEASE 1.1 SIMULATOR
# The runs of make sim-eco in Poppy, in four states, and the reset check of tools/sim.mk on the
# patched RTL.
ECO_POPPY_FOLDER = $(ECO_SIM_BUILD)/poppy
ECO_POPPY_BENCH = $(SIM) sim $(POPPY_FLAGS) --cache $(ECO_POPPY_FOLDER)/cache -f $(ECO_POPPY_FOLDER)/files.f --top $(SIM_TOP)

$(ECO_POPPY_FOLDER)/files.f: $(ECO_SIM_SRC)/applied
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SIM_FILES) > $@

sim-eco-poppy: $(ECO_POPPY_FOLDER)/files.f
	$(call sim_runs,$(ECO_POPPY_BENCH),$(ECO_POPPY_FOLDER)/runs,,$(ECO_SIM_RUNS))

sim-eco-x-reset: $(ECO_POPPY_FOLDER)/files.f
	@mkdir -p $(ECO_POPPY_FOLDER)/x_reset
	@$(ECO_POPPY_BENCH) -f $(X_RESET_CASES)/reset.f +period_ns=$(SIM_PERIOD_NS) > $(ECO_POPPY_FOLDER)/x_reset/reset.log 2>&1; \
	if grep -qx 'BENCH PASS' $(ECO_POPPY_FOLDER)/x_reset/reset.log && ! grep -q 'BENCH FAIL' $(ECO_POPPY_FOLDER)/x_reset/reset.log; then \
		echo "x reset: known after reset, pass"; \
	else \
		echo "x reset: FAIL, see $(ECO_POPPY_FOLDER)/x_reset/reset.log"; grep -m 3 'BENCH FAIL\|rror' $(ECO_POPPY_FOLDER)/x_reset/reset.log; exit 1; \
	fi
	@$(ECO_POPPY_BENCH) -f $(X_RESET_CASES)/no_reset.f +period_ns=$(SIM_PERIOD_NS) > $(ECO_POPPY_FOLDER)/x_reset/no_reset.log 2>&1; \
	if grep -q 'BENCH FAIL.*control output unknown' $(ECO_POPPY_FOLDER)/x_reset/no_reset.log; then \
		echo "x reset: unknown outputs seen without reset, pass"; \
	else \
		echo "x reset: FAIL, the run without reset did not report unknown outputs, see $(ECO_POPPY_FOLDER)/x_reset/no_reset.log"; exit 1; \
	fi

.PHONY: sim-eco-poppy sim-eco-x-reset

# The same runs under a name that the make files outside tools/ use.
sim-eco-simulator: sim-eco-poppy

.PHONY: sim-eco-simulator
