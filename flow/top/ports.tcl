set closing_stage 1
source flow/top/setup.tcl
source flow/common/reports.tcl
load_stage eco
set block [ord::get_db_block]
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set stage_dir $build_dir/ports
set reports $stage_dir/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# OUTPUT BUFFERS
# Every output leaves through a buffer of its own. The scan chain ends are rewired after placement
# (place.tcl) onto the column registers' own outputs, and in top-13 scan_out[12] met a register's
# logic there with no buffer between, which the sign-off's port check fails. Such an output gets a
# port buffer beside its pin, in the region that holds that spot.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}
set core [$block getCoreArea]
set touched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] == 1 && ![llength $loads] && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "port_buffer_[string map {[ _ ] {}} $name]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$box xMin], [$core xMin])}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach region $regions {
        lassign $region x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $buffer
            break
        }
    }
    # the logic moves to a net of its own, and the port keeps its net, driven by the buffer alone
    set logic_net [odb::dbNet_create $block "port_logic_[string map {[ _ ] {}} $name]"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $logic_net
    }
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
    lappend touched $net
    puts "ports: $name buffered by [$buffer getName]"
}
global_connect
detailed_placement
check_placement -verbose

# ROUTING
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage ports

# TIMING ON ROUTED WIRES
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports ports
