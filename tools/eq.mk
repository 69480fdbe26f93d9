# EQUIVALENCE
# The placed slice against its RTL, in functional mode, and once with a planted fault that must be found.
EQ_SLICE_RTL = rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sram.sv rtl/vrf_merge_buffer.sv \
  rtl/vrf_read_transpose.sv rtl/vrf_write_transpose.sv rtl/vrf_slice.sv

slice-eqcheck: build/vrf_slice/placed/vrf_slice.odb
	tools/eqcheck.sh vrf_slice build/vrf_slice/placed/vrf_slice.v build/vrf_slice/synth/stages \
	  build/vrf_slice/eqcheck -- $(EQ_SLICE_RTL)

slice-eqcheck-fault: build/vrf_slice/placed/vrf_slice.odb
	tools/eqcheck.sh vrf_slice build/vrf_slice/placed/vrf_slice.v build/vrf_slice/synth/stages \
	  build/vrf_slice/eqcheck-fault --fault -- $(EQ_SLICE_RTL)

.PHONY: slice-eqcheck slice-eqcheck-fault
