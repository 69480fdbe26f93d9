# REGISTER TREE
set register_tree_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 20
set column_gate_cell ICGx5_ASAP7_75t_SL

# SLICE INSERTION
# The slice's insertion from its clock pin, by the edge rate there (flow/slice/insertion.tcl).
set slice_insertion_table $slice_dir/insertion/clock.txt

# SLICE TRUNK
set slice_trunk_cell BUFx16f_ASAP7_75t_R
# Sizes tried for the driver beside each slice's clock pin, fastest first.
set slice_driver_cells {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# BALANCE
# Return spine registers this far ahead of the slice's port registers, forward ones as far behind.
set slice_port_lead 15
set root_delay_cell BUFx4_ASAP7_75t_SL
set root_delay_step 16
set min_root_delays 4
set max_root_delays 12
# The register tree is set early enough that the return groups' chains can add this much.
set return_chain_allowance {slow 25 fast 15}
# The taps take their delay cells from every threshold voltage, chosen at both corners. The slices'
# pins are reached over long trunk wires, whose delay stays from SS to FF while the cells' shrinks
# to 0.51 to 0.65 of it, so the pins keep more of their SS arrival at FF than the register tree
# does. With RVT buffers alone at the taps (top-09) the forward groups then sat 18.4 ps after their
# slices' port registers at SS and 0.5 ps at FF (mean of four, flat-03).
set tap_delay_cells {}
foreach vt {R L SL} {
    foreach size {BUFx2 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        lappend tap_delay_cells ${size}_ASAP7_75t_$vt
    }
}

# SPINE GROUP CHAINS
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

# EXTRACTION
# The chains are set on global routes, and extraction reads the top's register tree earlier than
# those do: in top-09 the spine groups came 21 ps earlier at SS and 14 ps at FF, the slices' pins
# 3 ps and 0 ps (the tree stage's report against flat-03). The chains aim that much later, and the
# ECO's first round sets them again on extracted wires.
set extraction_lead {slow 18 fast 14}
