# RUN
set design vrf

# SLICE VIEWS
if {[file exists build/vrf_slice/abstract/vrf_slice.lef]} {
    set slice_views abstract
} else {
    set slice_views stand-in
}

# FLOORPLAN
set core_margin 1.08
set column_width 9.72
set channel_width 5.0                   ;# between the pairs, at most 12

# TOP PINS
set pin_layers {M4 M6}

# SCAN
set scan_chains 16
set scan_max_length 700

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
