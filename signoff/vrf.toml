include = ["signoff/vrf.limits.toml", "signoff/vrf_top.toml"]
design = "design.json"

[files]
synth = "build/vrf/synth/vrf.v"
def = "build/vrf/final/vrf.def"
gds = "build/vrf/final/vrf.gds"
