# SLICE RTL
LINT_SLICE_RTL := rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sram.sv rtl/vrf_merge_buffer.sv \
  rtl/vrf_read_transpose.sv rtl/vrf_write_transpose.sv rtl/vrf_slice.sv
LINT_MODELS := macros/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v

# LINT
# The package also holds constants that only the top reads.
lint: lint-slice

lint-slice:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module vrf_slice $(LINT_MODELS) $(LINT_SLICE_RTL)

.PHONY: lint lint-slice
