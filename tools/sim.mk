# SIMULATOR
# Four-state runs of the bench in Poppy. The file list and runs come from mk/sim.mk.
POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)
POPPY_FOLDER = $(SIM_BUILD)/poppy
POPPY_BENCH = poppy sim $(POPPY_FLAGS) --cache $(POPPY_FOLDER)/cache -f $(POPPY_FOLDER)/files.f --top $(SIM_TOP)

$(POPPY_FOLDER)/files.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

# Every run of make sim, in four states
sim-poppy: $(POPPY_FOLDER)/files.f
	$(call sim_runs,$(POPPY_BENCH),$(POPPY_FOLDER)/runs,)

# No control output may be unknown after reset. The case without a reset must fail, which shows
# that the check can see an unknown.
X_RESET_CASES = tests/cases/x_reset
sim-x-reset: $(POPPY_FOLDER)/files.f
	@mkdir -p $(POPPY_FOLDER)/x_reset
	@$(POPPY_BENCH) -f $(X_RESET_CASES)/reset.f +period_ns=$(SIM_PERIOD_NS) > $(POPPY_FOLDER)/x_reset/reset.log 2>&1; \
	if grep -qx 'BENCH PASS' $(POPPY_FOLDER)/x_reset/reset.log && ! grep -q 'BENCH FAIL' $(POPPY_FOLDER)/x_reset/reset.log; then \
		echo "x reset: known after reset, pass"; \
	else \
		echo "x reset: FAIL, see $(POPPY_FOLDER)/x_reset/reset.log"; grep -m 3 'BENCH FAIL\|rror' $(POPPY_FOLDER)/x_reset/reset.log; exit 1; \
	fi
	@$(POPPY_BENCH) -f $(X_RESET_CASES)/no_reset.f +period_ns=$(SIM_PERIOD_NS) > $(POPPY_FOLDER)/x_reset/no_reset.log 2>&1; \
	if grep -q 'BENCH FAIL.*control output unknown' $(POPPY_FOLDER)/x_reset/no_reset.log; then \
		echo "x reset: unknown outputs seen without reset, pass"; \
	else \
		echo "x reset: FAIL, the run without reset did not report unknown outputs, see $(POPPY_FOLDER)/x_reset/no_reset.log"; exit 1; \
	fi

.PHONY: sim-poppy sim-x-reset
