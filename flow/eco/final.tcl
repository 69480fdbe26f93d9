set closing_stage 1
source flow/top/setup.tcl
source flow/common/reports.tcl
set build_dir $env(ECO_DIR)
load_stage patched
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set stage_dir $build_dir/final
set reports $stage_dir/reports
file mkdir $reports

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
# Saved ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $stage_dir/$design.v

# SCAN CHAINS
# Written from the database, since the patch lengthens the chains that take the new registers.
source scripts/scan_chains.tcl
write_scan_chains $stage_dir/scan_chains.txt

# CHECKS
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports final
drt::check_drc -output_file $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt
