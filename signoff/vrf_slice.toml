include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"

[files]
synth = "build/vrf_slice/synth/vrf_slice.v"
def = "build/vrf_slice/final/vrf_slice.def"
gds = "build/vrf_slice/final/vrf_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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
