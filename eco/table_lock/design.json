{
  "top": "vrf",
  "files": ["build/vrf_meco/src/rtl/vrf_pkg.sv", "build/vrf_meco/src/rtl/vrf_clock_gate.sv", "build/vrf_meco/src/rtl/vrf_sram.sv", "build/vrf_meco/src/rtl/vrf_merge_buffer.sv",
            "build/vrf_meco/src/rtl/vrf_read_transpose.sv", "build/vrf_meco/src/rtl/vrf_write_transpose.sv", "build/vrf_meco/src/rtl/vrf_slice.sv",
            "build/vrf_meco/src/rtl/vrf_reset_register.sv", "build/vrf_meco/src/rtl/vrf_config_decoder.sv", "build/vrf_meco/src/rtl/vrf_scoreboard.sv",
            "build/vrf_meco/src/rtl/vrf_request_pipe.sv", "build/vrf_meco/src/rtl/vrf_spine_stage.sv", "build/vrf_meco/src/rtl/vrf.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "vrf_tb", "files": ["build/vrf_meco/src/model/vrf_model.sv", "build/vrf_meco/src/tb/vrf_stimulus.sv", "build/vrf_meco/src/tb/vrf_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload", "+test=hazards", "+test=swizzle", "+test=errors", "+test=config", "+test=config +seed=2", "+test=reset", "+test=reset +seed=2", "+test=random", "+test=random +seed=2", "+test=protect", "+test=protect +seed=2"]},
  "spec": "doc/plan.rst",
  "model": "build/vrf_meco/src/model/vrf_model.sv",
  "macros": ["fakeregfile_128x64", "vrf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/vrf.cfg.tcl", "sdc": ["constraints/vrf.sdc"]},
  "goal": {"figure": "bench_reads_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
