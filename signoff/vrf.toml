include = "signoff/vrf.limits.toml"
design = "design.json"

[files]
synth = "build/vrf/synth/vrf.v"
def = "build/vrf/final/vrf.def"
gds = "build/vrf/final/vrf.gds"

# As in the slice: the typical corner, where power is measured, reads the macro's view without its
# placeholder internal power (make slice-power-view), and power.macro_mw counts each macro instead.
[vars]
macro_power_lib = "build/views/fakeregfile_128x64_power.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$macro_power_lib" }

[[macro]]
name = "vrf_slice"
lef = "build/vrf_slice/abstract/vrf_slice.lef"
gds = "build/vrf_slice/final/vrf_slice.gds"
lib = { slow = "build/vrf_slice/abstract/vrf_slice_slow.lib", typical = "build/vrf_slice/abstract/vrf_slice_typical.lib", fast = "build/vrf_slice/abstract/vrf_slice_fast.lib" }
report = "build/signoff/vrf_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/vrf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# The slice chains' scan inputs pass straight from the top's ports to the slices' scan_in pins with
# no register between, and the functional SDC cuts their setup there. With scan_en held at 0 no
# register reads them (the equivalence proof of each level, in which scan_in is unread, shows it),
# and shift mode times them at 10 ns.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs, read by no register while scan_en is held at 0 in functional mode; timed in shift mode"
