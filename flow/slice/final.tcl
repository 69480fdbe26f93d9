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

# CLOCK ARRIVAL ON ROUTED WIRES
source flow/common/clock_arrival.tcl
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name == rclk || name == wclk"]
set channel [open $stage_dir/reports/clock.txt w]
foreach corner $flow_corners {
    lassign [arrival_spread [register_clock_pins] $corner] mean low high
    lassign [arrival_spread $sram_pins $corner] sram_mean sram_low sram_high
    foreach line [list \
        [format "%s registers mean %.1f min %.1f max %.1f spread %.1f ps" $corner $mean $low $high [expr {$high - $low}]] \
        [format "%s SRAM pins mean %.1f min %.1f max %.1f lead %.1f ps" $corner $sram_mean $sram_low $sram_high [expr {$mean - $sram_mean}]]] {
        puts "final: $line"
        puts $channel $line
    }
}
close $channel

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
