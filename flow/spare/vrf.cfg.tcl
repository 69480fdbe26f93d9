# SPARE CELLS
set spare_plan flow/spare/vrf.spares
set spare_bound 20.0
# Clusters are planned this close to every logic cell, which keeps 2 um in hand for the
# legalizer's spread of a cluster's cells around its centre.
set spare_planning_bound 18.0

# SPARE FLOPS
# Only on the trunk's own leaves in the west column, which no fine gate stops, and only in
# clusters this close to one of their flops.
set spare_flop_root clk
set spare_flop_area [list 0 0 $column_width 1000]
set spare_flop_reach 15.0

# ROUTING
set spare_signal_layers $signal_layers
set spare_clock_layers $clock_layers
set spare_layer_adjustments $route_layer_adjustments
