# RUN
set design vrf
set threads 4
set build_dir build/vrf
set netlist $build_dir/synth/vrf.v
set sdc_file constraints/vrf.sdc

# SLICE VIEWS
# The slice's own abstract is used as soon as it exists. Until then a provisional stand-in of the
# planned outline and pin field serves the floorplan, and no result built on it counts.
# SLICE_DIR names another build of the slice, such as the one with spare cells.
set slice_dir build/vrf_slice
if {[info exists ::env(SLICE_DIR)]} {
    set slice_dir $::env(SLICE_DIR)
}
set slice_abstract $slice_dir/abstract
if {[file exists $slice_abstract/vrf_slice.lef] && [file exists $slice_abstract/vrf_slice_slow.lib]} {
    set slice_lef $slice_abstract/vrf_slice.lef
    foreach corner {slow typical fast} {
        set slice_lib($corner) $slice_abstract/vrf_slice_$corner.lib
    }
    set slice_views abstract
} else {
    set slice_lef $build_dir/stand-in/vrf_slice_standin.lef
    foreach corner {slow typical fast} {
        set slice_lib($corner) $build_dir/stand-in/vrf_slice_standin_$corner.lib
    }
    set slice_views stand-in
}

# CORNERS
set flow_corners {slow}
set closing_corners {slow fast}
set clock_wire_layer M5

# FLOORPLAN
set core_margin 1.08
set column_width 45.0                   ;# west column, full height
set channel_width 11.232                ;# between the pairs, at most 12
set macro_step 0.432                    ;# slice x on a common step of the site and the M3 and M5 tracks
set row_height 0.27

# The spine is sized at its boundary with the west column, which every wire to every slice crosses
# on M2, M4 and M6 (27.8 + 20.8 + 15.6 tracks per um). The planned 55% use overflowed that
# boundary in the first global route, and 50% (134.5 um) cleared most of it.
set spine_wires 4300
set spine_tracks_per_um 64
set spine_track_use 0.50

# The notch starts this far east of the east pair's last signal pin and spans the spine band.
set notch_pin_clearance 5.0

# TOP PINS
set pin_layers {M4 M6}
set pin_track_step 2                    ;# every second track of each layer, about 18 pins per um
set pin_depth 0.6

# SPINE STAGES
# Each slice's spine stage is held to a region in the spine beside the slice's pin field.
set stage_region_depth 30.0
set stage_region_overhang 6.0
set stage_region_clearance 8.0          ;# from the column's east edge

# CROSSING STRIP
# Every wire between the column and the spine crosses the column's east edge within the spine band,
# and global routes there were full on M2, M4 and M6. A strip along that edge is held to a low
# cell density, so that its tracks serve the crossing wires and not local pins.
set crossing_strip_width 8.0
set crossing_strip_density 20
set control_band 24.0                   ;# west column band of the request pipeline and decoder

# PLACEMENT
set place_density 0.45
set tap_distance 25
set setup_margin 10
set slice_clock_lead 200                ;# the slice's register insertion budget

# SCAN
set scan_chains 16
set scan_max_length 700

# CLOCK TREE
# The tree stages' own settings stand in flow/vrf_clock.cfg.tcl. Placement times the slices' pins
# with the slice's insertion from its clock report.
set slice_clock_report $slice_dir/cts/reports/clock.txt
# Hold is repaired a few ps past zero, since flat timing reads it a little worse.
set hold_margin 5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# Global routes keep less in hand on M4 and M6, whose long straight crossing wires at the column's
# edge need no room for jogs to pins; M2 and M3 keep the full share for pin access.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}
