include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"

[files]
synth = "build/vrf_slice/synth/vrf_slice.v"
def = "build/vrf_slice/final/vrf_slice.def"
gds = "build/vrf_slice/final/vrf_slice.gds"

# The slow and fast corners read the kit's view of the macro. The typical corner, where power is
# measured, reads a copy without its internal power groups and with the same timing arcs (make
# slice-power-view). The clock pins' energy in the kit's view is a placeholder, so each macro
# counts with power.macro_mw instead.
[vars]
macro_power_lib = "build/views/fakeregfile_128x64_power.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$macro_power_lib" }

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# The slice's own port budgets: both sides of every port are spine registers of the top beside the
# pin field, so each side gets 45% of the period (plan, section Clocking and port budgets).
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [2, 45]
output_pct = [1, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[extra_bench]]
top = "vrf_slice_tb"
files = ["model/vrf_slice_model.sv", "tb/vrf_slice_stimulus.sv", "tb/vrf_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic", "+test=hazards", "+test=hazards +seed=2", "+test=swizzle", "+test=gating", "+test=gating +seed=2", "+test=reset", "+test=reset +seed=2", "+test=random", "+test=random +seed=2"]
