# SPARE CELLS
set spare_plan flow/spare/vrf_slice.spares
set spare_bound 20.0
# Clusters are planned this close to every logic cell, which keeps 2 um in hand for the
# legalizer's spread of a cluster's cells around its centre.
set spare_planning_bound 18.0

# SPARE FLOPS
# Only on the root-gated leaves, which carry the valid bits, and only in clusters this close to
# one of their flops.
set spare_flop_root u_root_gate.u_cell
set spare_flop_area {}
set spare_flop_reach 15.0

# ROUTING
set spare_signal_layers $min_routing_layer-$max_routing_layer
set spare_clock_layers $min_clock_layer-$max_routing_layer
set spare_layer_adjustments [list $min_routing_layer-$max_routing_layer $routing_adjustment]
