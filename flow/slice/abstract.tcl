source flow/vrf_slice.cfg.tcl
# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set flow_corners [list $corner]
source flow/common/setup.tcl
set stage_dir $build_dir/abstract
file mkdir $stage_dir
read_db $build_dir/final/$design.odb

# CONSTRAINTS
# Without a driver on the clock port, which the view would count into every arc.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

# TIMING VIEW
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
    $stage_dir/${design}_$corner.lib

# LAYOUT VIEW
# Every layer that the slice uses is blocked over its whole area but for the pins, so the top
# routes over it on M7 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
