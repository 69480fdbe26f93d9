include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"

# Release 1.2's slice: release 1.0's routed slice with spare clusters in its free sites
# (flow/spare/insert.tcl). Its logic is release 1.0's, so the netlist is compared with release
# 1.0's synthesis.
[files]
synth = "build/vrf_slice/synth/vrf_slice.v"
def = "build/vrf_slice_spare/final/vrf_slice.def"
gds = "build/vrf_slice_spare/final/vrf_slice.gds"

[frozen]
start = "build/vrf_slice/final/vrf_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# GOALS
# 20 clusters of 15 cells and 5 spare flops on the root-gated leaves (305 cells in run spare-01).
# No cell of the start changes. The nets rerouted are the clusters' tie nets, the three leaves and
# the scan nets that the spare flops join, and their neighbours (54 in spare-01).
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# The specification's 53% utilization, measured within half a point of it
[[goal]]
figure = "utilisation_pct"
min = 52.5
max = 53.5

# Release 1.0's figures still met
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0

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
