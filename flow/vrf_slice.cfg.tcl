# SLICE
set design vrf_slice
set build_dir build/vrf_slice
if {[info exists ::env(SLICE_DIR)]} {
    set build_dir $::env(SLICE_DIR)
}
set sdc_file constraints/vrf_slice.sdc
set macro_master fakeregfile_128x64
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef]
# Typical view only, so the same file stands at every corner under the SDC's macro derate.
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib]
set vt_list {R L SL}
set flow_corners {slow fast}

# FLOORPLAN
# Cells and macros over the core, as the plan counts utilization.
set utilization 0.53
# The standard cells, with taps, scan flops, port buffers, tree, repair and hold cells, end at
# 1.316 times their synthesized area (3,162 of 2,402 um2 on the routed slice of slice-06). With
# 2,247 um2 of macros, (1.316 x 2,402 + 2,247) / 0.53 = 10,204 um2 of core. Placed, before the
# tree and hold cells, the same core reads 51.3%.
set cell_growth 1.316
# Width of the outline: four bank pairs of two 8.36 um macros and an 11 um channel. The height
# then comes to 92.88 um, the multiple of 2.16 um nearest the area above.
set core_width 110.5
set bank_channel_min 9.0
# Rows and rails stop this far from a macro, clear of its M1 to M3 obstruction.
set macro_halo 0.54
# Room between the core and the die: below the rows for the pins' access wires, above for
# the top rail. The south margin is a multiple of 2.16 um, so the macros stay on the M4 grid.
set core_margin_bottom 2.16
set core_margin_top 0.27

# PIN FIELD
# West half of the spine edge (south in the slice's own frame), clock in the middle.
set pin_field_start 3.0
set pin_field_width 50.0
set pin_layers {M3 M5}
set clock_pin_layer M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set clock_wire_layer M5
# Share of each layer's tracks that global routing keeps back for the detailed router.
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.62
set tap_distance 25

# SCAN
set scan_chains 10
set scan_max_length 700

# CLOCK TREE
# The tree is built of SLVT buffers. In RVT, five buffer stages of 36 to 46 ps each took about
# 200 of the 274 ps from the clock pin to the registers; at the slow corner BUFx12f takes 27 ps
# in SLVT against 44 ps in RVT (40 ps slew, 23 fF).
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set register_insertion_target 200
set sram_lead 25
set clock_max_skew 25
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
# Buffers tried beside each macro's clock pins, by size and flavour; the one nearest the lead wins.
set sram_clock_cells {
    BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_R BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
}
# Hold inside the slice reads a few ps worse in flat timing across both levels.
set hold_margin 5
