# SLICE
set design vrf_slice
set build_dir build/vrf_slice
if {[info exists ::env(SLICE_DIR)]} {
    set build_dir $::env(SLICE_DIR)
}
set macro_master fakeregfile_128x64
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef]

# FLOORPLAN
set utilization 0.53
set core_width 107.0
set bank_channel_min 9.0
set macro_halo 0.0

# PIN FIELD
set pin_field_start 3.0
set pin_field_width 50.0
set pin_layers {M3 M5}
set clock_pin_layer M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 10
set scan_max_length 700
