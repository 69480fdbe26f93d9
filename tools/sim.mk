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

# SCAN SHIFT
# Every chain of the final netlists is shifted with scan_en held high from an unknown start. Each
# bit must leave scan_out exactly as many edges after it entered as the chain has flops. The
# netlists are copied with every cell named by its regular threshold voltage, whose model has the
# same function. A copy with the inputs of two chains swapped must fail on those two chains.
SCAN_FOLDER = build/scan
SCAN_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MODELS = macros/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v
# The slice of CHECK_SLICE_DIR (mk/checks.mk). Release 1.0's chains are the file written at
# placement; another slice's are traced from its final database by its own flow.
SCAN_SLICE_NETLIST = $(CHECK_SLICE_DIR)/final/vrf_slice.v
SCAN_SLICE_CHAINS = $(if $(filter build/vrf_slice,$(CHECK_SLICE_DIR)),build/vrf_slice/placed/scan_chains.txt,$(CHECK_SLICE_DIR)/final/scan_chains.txt)
# The top is the layout of CHECK_TOP_DIR (mk/checks.mk). Any layout but release 1.0's is shifted in
# a folder of its own, on chains traced from its final database unless SCAN_TOP_CHAINS names a file.
SCAN_TOP_FOLDER = $(if $(CHECK_TOP_OTHER),build/scan_$(patsubst vrf_%,%,$(notdir $(CHECK_TOP_OTHER))),$(SCAN_FOLDER))/top
SCAN_TOP_NETLIST = $(CHECK_TOP_DIR)/final/vrf.v
SCAN_TOP_DATABASE = $(CHECK_TOP_DIR)/final/vrf.odb
SCAN_TOP_TRACED = $(SCAN_TOP_FOLDER)/traced_chains.txt
SCAN_TOP_CHAINS ?= $(if $(CHECK_TOP_OTHER),$(SCAN_TOP_TRACED),build/vrf/placed/scan_chains.txt)
SCAN_BROKEN = tests/cases/scan/swap_scan_inputs.py
SCAN_CACHE = $(SCAN_FOLDER)/cache
SCAN_POPPY = poppy sim $(POPPY_FLAGS) -nospecify --cache $(SCAN_CACHE) $(addprefix -v ,$(SCAN_CELL_MODELS)) $(SCAN_MODELS)

# $(1) netlist, $(2) copy
define scan_copy
	@test -f $(1) || { echo "scan: $(1) is missing, build it first"; exit 1; }
	@mkdir -p $(dir $(2))
	@sed 's/_ASAP7_75t_S\{0,1\}L\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# $(1) database, $(2) chain file
define scan_trace
	@test -f $(1) || { echo "scan: $(1) is missing, build it first"; exit 1; }
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@SCAN_CHAINS_DB=$(1) SCAN_CHAINS_FILE=$(2) $(PNR) -no_splash -threads 1 -exit scripts/scan_chains.tcl > $(2).log 2>&1 \
	  || { echo "scan: no chain file from $(1), see $(2).log"; grep 'rror' $(2).log | tail -3; exit 1; }
	@grep '^scan_chains: ' $(2).log
endef

# $(1) log, $(2) top, $(3) netlist copies and bench, $(4) plusargs
define scan_run
	@$(SCAN_POPPY) --top $(2) $(3) $(4) +from_unknown > $(1) 2>&1; \
	code=$$?; \
	grep '^pass \|^FAIL \|^SCAN ' $(1); \
	if [ $$code -eq 0 ] && grep -q '^SCAN PASS' $(1) && ! grep -q '^SCAN FAIL' $(1); then \
		echo "scan: $(2) pass"; \
	else \
		echo "scan: $(2) FAIL, see $(1)"; grep -m 5 'rror' $(1); exit 1; \
	fi
endef

scan-slice:
	$(call scan_copy,$(SCAN_SLICE_CHAINS),$(SCAN_FOLDER)/slice/scan_chains.txt)
	$(call scan_copy,$(SCAN_SLICE_NETLIST),$(SCAN_FOLDER)/slice/vrf_slice.v)
	$(call scan_run,$(SCAN_FOLDER)/slice/shift.log,vrf_slice_scan_tb,$(SCAN_FOLDER)/slice/vrf_slice.v tb/scan/vrf_scan_pkg.sv tb/scan/vrf_slice_scan_tb.sv,+chains=$(SCAN_FOLDER)/slice/scan_chains.txt)
	@python3 $(SCAN_BROKEN) $(SCAN_FOLDER)/slice/vrf_slice.v $(SCAN_FOLDER)/slice/scan_chains.txt $(SCAN_FOLDER)/slice/broken.v
	@$(SCAN_POPPY) --top vrf_slice_scan_tb $(SCAN_FOLDER)/slice/broken.v tb/scan/vrf_scan_pkg.sv tb/scan/vrf_slice_scan_tb.sv \
		+chains=$(SCAN_FOLDER)/slice/scan_chains.txt +from_unknown > $(SCAN_FOLDER)/slice/broken.log 2>&1; \
	failed=$$(grep '^FAIL ' $(SCAN_FOLDER)/slice/broken.log | cut -d ' ' -f 2-3 | tr '\n' ' '); \
	if [ "$$failed" = "chain 1 chain 6 " ] && grep -q '^SCAN FAIL' $(SCAN_FOLDER)/slice/broken.log; then \
		echo "scan: swapped chain inputs seen on chains 1 and 6, pass"; \
	else \
		echo "scan: FAIL, the copy with swapped chain inputs gave failing chains '$$failed', see $(SCAN_FOLDER)/slice/broken.log"; exit 1; \
	fi

# The top's netlist instantiates the slice's, which is linked in from its own final netlist.
scan-top: SCAN_CACHE = $(dir $(SCAN_TOP_FOLDER))cache
scan-top:
	$(if $(filter $(SCAN_TOP_TRACED),$(SCAN_TOP_CHAINS)),$(call scan_trace,$(SCAN_TOP_DATABASE),$(SCAN_TOP_TRACED)))
	$(call scan_copy,$(SCAN_TOP_CHAINS),$(SCAN_TOP_FOLDER)/scan_chains.txt)
	$(call scan_copy,$(SCAN_SLICE_CHAINS),$(SCAN_TOP_FOLDER)/slice_scan_chains.txt)
	$(call scan_copy,$(SCAN_TOP_NETLIST),$(SCAN_TOP_FOLDER)/vrf.v)
	$(call scan_copy,$(SCAN_SLICE_NETLIST),$(SCAN_TOP_FOLDER)/vrf_slice.v)
	$(call scan_run,$(SCAN_TOP_FOLDER)/shift.log,vrf_scan_tb,$(SCAN_TOP_FOLDER)/vrf.v $(SCAN_TOP_FOLDER)/vrf_slice.v tb/scan/vrf_scan_pkg.sv tb/scan/vrf_scan_tb.sv,+chains=$(SCAN_TOP_FOLDER)/scan_chains.txt +slice_chains=$(SCAN_TOP_FOLDER)/slice_scan_chains.txt)

scan: scan-slice scan-top

.PHONY: scan scan-slice scan-top
