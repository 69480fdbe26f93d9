set closing_stage 1
source flow/top/setup.tcl
source flow/common/reports.tcl
load_stage ports
set ::clock_tree_built 1
read_sdc $sdc_file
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

# CHECKS
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
# The port budgets' reference register is picked again on the extracted wires.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports final
drt::check_drc -output_file $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt
