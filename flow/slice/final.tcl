source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir/reports
read_db $build_dir/routed/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
source flow/common/reports.tcl
report_stage $stage_dir/reports final
drt::check_drc -output_file $stage_dir/reports/drc.rpt
check_antennas -report_file $stage_dir/reports/antenna.rpt

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
