include = ["signoff/vrf.limits.toml", "signoff/vrf_top.toml"]
design = "eco/design.json"

# Release 1.1: write protect per warp, put into release 1.0's routed top by flow/eco/patch.tcl.
[files]
synth = "build/vrf_eco/synth/vrf.v"
def = "build/vrf_eco/final/vrf.def"
gds = "build/vrf_eco/final/vrf.gds"

[frozen]
start = "build/vrf/final/vrf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_27160_", "_27161_", "_27162_", "_27164_", "_27166_", "_27167_", "_27168_", "_27170_", "remap24363", "remap24364", "remap24373", "remap24374", "remap24375", "remap24376", "remap24377", "remap24378"]
reason = "release 1.1 is a functional ECO on release 1.0's routed top: new cells go only into free sites and no cell of the start moves. The sixteen cells excepted are release 1.0's lookup of the write count by wb_warp, which the patch replaces by the lookup of the count that write protect gives, and which then drive nothing"

# GOALS
# The change needs 37 cells from the new netlist (33 gates and the four protect registers), and
# repair adds buffers on the new paths (19 in run eco-01). It removes release 1.0's count lookup
# (16 cells), resizes and moves no cell of the start, and reroutes the nets of the new cells and
# of the pins it moves, with the router's neighbours (150 in run eco-01).
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# Release 1.0's figures still met: setup and hold in both modes at SS and FF, port skew, drop and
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

[[fault]]
name = "drop_without_pulse"
build = "patch -d build -p2 --batch --quiet < eco/faults/drop_without_pulse.patch"
fails = "bench"

[[fault]]
name = "fixed_warp"
build = "patch -d build -p2 --batch --quiet < eco/faults/fixed_warp.patch"
fails = "bench"

[[fault]]
name = "lookup_without_packet"
build = "patch -d build -p2 --batch --quiet < eco/faults/lookup_without_packet.patch"
fails = "bench"

[[fault]]
name = "protect_on_reads"
build = "patch -d build -p2 --batch --quiet < eco/faults/protect_on_reads.patch"
fails = "bench"

[[fault]]
name = "protect_without_reset"
build = "patch -d build -p2 --batch --quiet < eco/faults/protect_without_reset.patch"
fails = "bench"

[[fault]]
name = "pulse_without_drop"
build = "patch -d build -p2 --batch --quiet < eco/faults/pulse_without_drop.patch"
fails = "bench"

[[fault]]
name = "warp_from_packet"
build = "patch -d build -p2 --batch --quiet < eco/faults/warp_from_packet.patch"
fails = "bench"

[[fault]]
name = "warp_from_read"
build = "patch -d build -p2 --batch --quiet < eco/faults/warp_from_read.patch"
fails = "bench"

[[fault]]
name = "wrong_swizzle_bit"
build = "patch -d build -p2 --batch --quiet < eco/faults/wrong_swizzle_bit.patch"
fails = "bench"
