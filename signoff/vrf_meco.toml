include = ["signoff/vrf.limits.toml", "signoff/vrf_spare_top.toml"]
design = "eco/table_lock/design.json"

# Release 1.2: the table lock, made on release 1.2's base top by rewiring spare cells alone
# (scripts/meco_plan.py, flow/meco/rewire.tcl).
[files]
synth = "build/vrf_meco/synth/vrf.v"
def = "build/vrf_meco/final/vrf.def"
gds = "build/vrf_meco/final/vrf.gds"

[frozen]
start = "build/vrf_spare/final/vrf.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# GOALS
# A metal-only change: no cell added, removed, resized or moved. The nets rerouted are the plan's
# (the enable, the spares' inputs and outputs, the tie nets they leave, the packet's issue) and the
# router's neighbours.
[[goal]]
figure = "cells_added"
max = 0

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
max = 60

# Release 1.2's base figures still met: setup and hold in both modes at SS and FF, port skew, drop and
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
name = "lock_base_only"
build = "patch -d build -p2 --batch --quiet < eco/table_lock/faults/lock_base_only.patch"
fails = "bench"

[[fault]]
name = "lock_blocks_reset"
build = "patch -d build -p2 --batch --quiet < eco/table_lock/faults/lock_blocks_reset.patch"
fails = "bench"

[[fault]]
name = "lock_count_only"
build = "patch -d build -p2 --batch --quiet < eco/table_lock/faults/lock_count_only.patch"
fails = "bench"

[[fault]]
name = "lock_one_late"
build = "patch -d build -p2 --batch --quiet < eco/table_lock/faults/lock_one_late.patch"
fails = "bench"

[[fault]]
name = "lock_wrong_warp"
build = "patch -d build -p2 --batch --quiet < eco/table_lock/faults/lock_wrong_warp.patch"
fails = "bench"

[[fault]]
name = "room_unlocked"
build = "patch -d build -p2 --batch --quiet < eco/table_lock/faults/room_unlocked.patch"
fails = "bench"
