source flow/top/setup.tcl
load_stage placed

# ROUTING LAYERS
# The top routes to M7; M8 and M9 carry the power mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow is allowed here, since this route sizes the spine from its congestion map.
set reports $build_dir/route/reports
file mkdir $reports
global_route -allow_congestion -verbose \
    -guide_file $build_dir/route/$design.guide \
    -congestion_report_file $reports/congestion.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max > $reports/setup.txt
report_tns >> $reports/setup.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $reports/setup.txt
report_worst_slack -max
report_tns

save_stage route
