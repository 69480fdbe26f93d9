# SIMULATION FILES
SIM_UNITS = $(filter-out rtl/vrf_pkg.sv rtl/vrf_slice.sv rtl/vrf.sv,$(sort $(wildcard rtl/vrf_*.sv)))
SIM_RTL = rtl/vrf_pkg.sv $(SIM_UNITS) rtl/vrf_slice.sv rtl/vrf.sv
SIM_MODELS = macros/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v
SIM_BENCH = model/vrf_model.sv tb/vrf_stimulus.sv tb/vrf_tb.sv
SIM_TOP = vrf_tb
SIM_PERIOD_NS = 0.943
SIM_THREADS = 2

# One entry a run, as test:seed
SIM_RUNS = workload:1 hazards:1 swizzle:1 errors:1 config:1 reset:1 random:1 \
	hazards:2 errors:2 config:2 reset:2 random:2

# Builds with a smaller merge buffer, whose package stands in tests/cases/depthN
SIM_DEPTHS = 2 3

SIM_BUILD = build/tb
SIM_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(SIM_THREADS)
SIM_COMPILE = OPT_FAST=-O1 OPT_GLOBAL=-O1

# The slice's own bench, at its ports
SIM_SLICE_RTL = rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sram.sv rtl/vrf_merge_buffer.sv \
	rtl/vrf_read_transpose.sv rtl/vrf_write_transpose.sv rtl/vrf_slice.sv
SIM_SLICE_BENCH = model/vrf_slice_model.sv tb/vrf_slice_stimulus.sv tb/vrf_slice_tb.sv
SIM_SLICE_TOP = vrf_slice_tb
SIM_SLICE_RUNS = traffic:1 hazards:1 swizzle:1 gating:1 reset:1 random:1 hazards:2 gating:2 reset:2 random:2

# BUILD
# $(1) folder, $(2) bench top, $(3) files
define sim_build
	@mkdir -p $(1)
	verilator $(SIM_VERILATOR_FLAGS) --top-module $(2) -Mdir $(1)/obj -o bench $(3) \
		-MAKEFLAGS "$(SIM_COMPILE)" > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# RUNS
# $(1) program, $(2) log folder, $(3) extra plusargs, $(4) runs if not SIM_RUNS
define sim_runs
	@mkdir -p $(2)
	@failed=0; \
	for entry in $(or $(4),$(SIM_RUNS)); do \
		test=$${entry%%:*}; seed=$${entry##*:}; name=$$test-$$seed; \
		start=$$(date +%s.%N); \
		$(1) +test=$$test +seed=$$seed $(3) +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(sed -n '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/q;p' $(2)/$$name.log | grep -v '^FIGURE' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
			printf '%-16s pass  %6.2f s\n' $$name $$seconds; \
		else \
			printf '%-16s FAIL  %6.2f s  %s\n' $$name $$seconds "$$(grep -m 1 'BENCH FAIL\|%Error' $(2)/$$name.log)"; \
			failed=1; \
		fi; \
		grep '^FIGURE' $(2)/$$name.log | sed 's/^/    /'; \
	done; \
	exit $$failed
endef

$(SIM_BUILD)/verilator/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	$(call sim_build,$(SIM_BUILD)/verilator,$(SIM_TOP),$(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH))

$(SIM_BUILD)/depth%/obj/bench: tests/cases/depth%/vrf_pkg.sv $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	$(call sim_build,$(SIM_BUILD)/depth$*,$(SIM_TOP),$< $(filter-out rtl/vrf_pkg.sv,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH))

$(SIM_BUILD)/slice/obj/bench: $(SIM_SLICE_RTL) $(SIM_MODELS) $(SIM_SLICE_BENCH)
	$(call sim_build,$(SIM_BUILD)/slice,$(SIM_SLICE_TOP),$(SIM_SLICE_RTL) $(SIM_MODELS) $(SIM_SLICE_BENCH))

sim: $(SIM_BUILD)/verilator/obj/bench
	$(call sim_runs,$<,$(SIM_BUILD)/verilator/runs,)

sim-slice: $(SIM_BUILD)/slice/obj/bench
	$(call sim_runs,$<,$(SIM_BUILD)/slice/runs,,$(SIM_SLICE_RUNS))

# The bench predicts every hold from the depth. With HOLDS=relaxed it only bounds them, which
# separates a timing fault from a data fault.
define sim_depth_target
sim-depth$(1): $(SIM_BUILD)/depth$(1)/obj/bench
	$$(call sim_runs,$$<,$(SIM_BUILD)/depth$(1)/runs,+merge_depth=$(1) $$(if $$(filter relaxed,$$(HOLDS)),+allow_holds))
endef
$(foreach depth,$(SIM_DEPTHS),$(eval $(call sim_depth_target,$(depth))))

.PHONY: sim sim-slice $(addprefix sim-depth,$(SIM_DEPTHS))

-include tools/sim.mk
