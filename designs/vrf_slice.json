{
  "top": "vrf_slice",
  "files": ["rtl/vrf_pkg.sv", "rtl/vrf_clock_gate.sv", "rtl/vrf_sram.sv", "rtl/vrf_merge_buffer.sv",
            "rtl/vrf_read_transpose.sv", "rtl/vrf_write_transpose.sv", "rtl/vrf_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "vrf_tb",
            "files": ["rtl/vrf_reset_register.sv", "rtl/vrf_config_decoder.sv", "rtl/vrf_scoreboard.sv",
                      "rtl/vrf_request_pipe.sv", "rtl/vrf_spine_stage.sv", "rtl/vrf.sv",
                      "model/vrf_model.sv", "tb/vrf_stimulus.sv", "tb/vrf_tb.sv"],
            "instance": "dut.u_slice0",
            "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload", "+test=hazards", "+test=hazards +seed=2", "+test=swizzle", "+test=errors", "+test=errors +seed=2", "+test=config", "+test=config +seed=2", "+test=reset", "+test=reset +seed=2", "+test=random", "+test=random +seed=2"]},
  "spec": "doc/plan.rst",
  "model": "model/vrf_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vrf_slice.cfg.tcl", "sdc": ["constraints/vrf_slice.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
