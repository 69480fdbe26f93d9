source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $build_dir/placed
file mkdir $stage_dir/reports
read_db $build_dir/pdn/$design.odb
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# FIRST PLACEMENT
# Only to give the scan chains an order by location.
global_placement -density $place_density

# SCAN CHAINS
set scan_chain_file $stage_dir/scan_chains.txt
source flow/common/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIMING-DRIVEN PLACEMENT
# Cells swell where the routes would fill more than four fifths of the tracks.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.8 \
    -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
source flow/common/reports.tcl
report_stage $stage_dir/reports placed

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
