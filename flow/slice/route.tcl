source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $build_dir/routed
file mkdir $stage_dir/reports
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GLOBAL ROUTE
# Congestion is judged here: the route must leave no overflow.
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/common/reports.tcl
report_stage $stage_dir/reports global_route

# REPAIR ON GLOBAL ROUTES
repair_antennas
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_after_repair.rpt
write_db $stage_dir/${design}_global.odb

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/reports/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/reports/antenna.rpt

# TIMING ON ROUTED WIRES
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $stage_dir/reports routed

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
