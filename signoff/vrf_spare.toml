include = ["signoff/vrf.limits.toml", "signoff/vrf_spare_top.toml"]
design = "eco/design.json"

# Release 1.2's base: release 1.1's routed top with the slice with spares and spare clusters of its
# own (flow/spare/insert.tcl). Its logic is release 1.1's, so the netlist is compared with release
# 1.1's synthesis.
[files]
synth = "build/vrf_eco/synth/vrf.v"
def = "build/vrf_spare/final/vrf.def"
gds = "build/vrf_spare/final/vrf.gds"

[frozen]
start = "build/vrf_eco/final/vrf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# GOALS
# 66 clusters of 17 cells and 3 spare flops on the west column's trunk leaves (1,125 cells in run
# spare-01, 101 um2 or 1.7% of the standard-cell area, within the plan's 2%). No cell of the start
# changes. The nets rerouted are the clusters' tie nets, the leaves and scan nets that the spare
# flops join, and the router's neighbours (143 by the spare stage's own count in spare-01).
[[goal]]
figure = "cells_added"
max = 1200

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
max = 300

# Release 1.1's figures still met: setup and hold in both modes at SS and FF, port skew, drop and
# outline (hold cells and SLVT: make check-targets-top on the ECO's layout).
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

[[goal]]
figure = "port_skew_ns"
max = 0.04715

[[goal]]
figure = "ir_drop_pct"
max = 1.8

[[goal]]
figure = "die_area_um2"
max = 91600
