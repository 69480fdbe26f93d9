# LEVEL
set level $::env(SPARE_LEVEL)
if {$level eq "vrf"} {
    set closing_stage 1
    source flow/top/setup.tcl
} else {
    source flow/vrf_slice.cfg.tcl
    source flow/common/setup.tcl
    proc power_layer_rc {} {}
}
source flow/common/reports.tcl
set build_dir $::env(SPARE_DIR)
set stage_dir $build_dir/final
set reports $stage_dir/reports
file mkdir $reports
read_db $build_dir/spared/$design.odb
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
power_layer_rc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
# Saved ahead of extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# SCAN CHAINS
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

# BUDGETS
# The spares must leave setup and hold met at every corner.
set missed {}
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {kind slack} [list setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]] {
        if {$slack < 0} {
            lappend missed "$corner $kind [format %.1f $slack]"
        }
    }
}
if {$level eq "vrf_slice"} {
    source flow/common/clock_arrival.tcl
    set channel [open $reports/clock.txt w]
    foreach corner $flow_corners {
        lassign [arrival_spread [register_clock_pins] $corner] mean low high
        set line [format "%s registers mean %.1f min %.1f max %.1f spread %.1f ps" $corner $mean $low $high [expr {$high - $low}]]
        puts "final: $line"
        puts $channel $line
    }
    close $channel
}
if {[llength $missed]} {
    error "spares: timing missed after the spares: [join $missed {, }]"
}
puts "spares: setup and hold met at every corner"
