set closing_stage 1
source flow/top/setup.tcl
source flow/top/reports.tcl
load_stage cts
set block [ord::get_db_block]
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set stage_dir $build_dir/routed
set reports $stage_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# The route must leave no overflow before the detailed router starts. The router goes on past
# overflow, so its congestion report is read, which lists every overflowing edge.
proc overflow_edges {file} {
    set count 0
    if {[file exists $file]} {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
file mkdir $reports/global_route
report_stage $reports/global_route global_route

# REPAIR ON GLOBAL ROUTES
# The incremental session opens ahead of the edits, so that it routes every net they touch.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
estimate_parasitics -global_routing
file mkdir $reports/global_route_repaired
report_stage $reports/global_route_repaired global_route_repaired
write_db $stage_dir/${design}_global.odb
set overflow [overflow_edges $reports/congestion_after_repair.rpt]
if {$overflow > 0} {
    error "route: the global route leaves $overflow edges over capacity, so detailed routing does not start"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
# Saved ahead of extraction, which drops the router's patches.
save_stage routed

# TIMING ON ROUTED WIRES
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
file mkdir $reports/routed
report_stage $reports/routed routed
