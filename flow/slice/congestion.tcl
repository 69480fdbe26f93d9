source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $::env(CONGESTION_DIR)
file mkdir $stage_dir/reports
file delete {*}[glob -nocomplain $stage_dir/reports/congestion*.rpt]
read_db $build_dir/placed/$design.odb
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GLOBAL ROUTE
# The placed slice routes without overflow, so no final report is written. The report of each
# rip-up round is kept instead, as the map of where the tracks ran short on the way.
global_route -verbose -guide_file $stage_dir/$design.guide \
    -congestion_report_file $stage_dir/reports/congestion.rpt -congestion_report_iter_step 1
