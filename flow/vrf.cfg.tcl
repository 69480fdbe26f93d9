# RUN
set design vrf
set threads 4
set build_dir build/vrf
set netlist $build_dir/synth/vrf.v
set sdc_file constraints/vrf.sdc

# SLICE VIEWS
# The slice's own abstract is used as soon as it exists. Until then a provisional stand-in of the
# planned outline and pin field serves the floorplan, and no result built on it counts.
set slice_abstract build/vrf_slice/abstract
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
set clock_tree_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 20
# The slice's own insertion from its clock pin to its registers, by corner.
set slice_clock_report build/vrf_slice/cts/reports/clock.txt
# Return spine registers this far ahead of the slice's port registers, forward ones as far behind.
set slice_port_lead 15
set slice_trunk_cell BUFx16f_ASAP7_75t_R
# Sizes tried for the driver beside each slice's clock pin, fastest first.
set slice_driver_cells {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set root_delay_cell BUFx4_ASAP7_75t_SL
set tap_delay_cell BUFx4_ASAP7_75t_R
set root_delay_step 16
set min_root_delays 4
set max_root_delays 12
# Delay cells for the chains ahead of the spine groups' clock gates, the first the one inserted.
# Their threshold voltage sets how much of their delay is left at the fast corner.
set spine_delay_cells {}
foreach vt {R L SL} {
    foreach size {x2 x4 x8 x12f} {
        lappend spine_delay_cells BUF${size}_ASAP7_75t_$vt
    }
}
foreach vt {R SL} {
    foreach size {1 2} {
        lappend spine_delay_cells HB${size}xp67_ASAP7_75t_$vt
    }
}
# The cells that may drive the free spine registers' clock pins: buffers, which keep the clock-pin
# slew within the kit's 60 ps at the typical corner.
set spine_register_drivers [lsearch -all -inline $spine_delay_cells BUF*]
# The register tree is set early enough that the return groups' chains can add this much.
set return_chain_allowance 25
set column_gate_cell ICGx5_ASAP7_75t_SL
# The port budgets' reference register in the flow's two-corner sessions is the one nearest the
# mean at both corners, as the SDC's helper takes it; setting flow_reference_corner makes it the one
# nearest one corner's mean (constraints/vrf.sdc). In top-08 the fast corner's register sat 57 ps
# ahead of the slow corner's mean in one session and not in the next, while on the same tree the
# helper's register sat within 2.1 ps of both means, so it is left unset.
# Hold is repaired a few ps past zero, since flat timing reads it a little worse.
set hold_margin 5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# Global routes keep less in hand on M4 and M6, whose long straight crossing wires at the column's
# edge need no room for jogs to pins; M2 and M3 keep the full share for pin access.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}
