source flow/top/setup.tcl
load_stage pdn
set block [ord::get_db_block]
set_dont_use $dont_use

# PLANNED CLOCK ARRIVAL
# The tree will bring the clock to each slice's pin early by the slice's own insertion, so that the
# slice's port registers see it with the spine registers. Until the tree is built that lead is set
# on the pins, or every path across the slice edge would be timed that far off.
set_clock_latency -[slice_register_insertion slow] [get_pins u_slice*/clk]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the west edge.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# Each port buffer joins the region of the register that it serves.
# The clock port has no buffer, and its loads keep the groups they have.
set column_group [$block findGroup west_control]
set clock_ports [get_full_name [get_property [all_clocks] sources]]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$buffer getGroup] ne "NULL" || [[$buffer getMaster] isBlock]} continue
        set group $column_group
        foreach other [$buffer getITerms] {
            set far [$other getNet]
            if {$far eq "NULL" || $far eq $net || [$other getSigType] ne "SIGNAL"} continue
            foreach neighbour [$far getITerms] {
                set candidate [[$neighbour getInst] getGroup]
                if {$candidate ne "NULL"} {
                    set group $candidate
                }
            }
        }
        $group addInst $buffer
    }
}

# GLOBAL PLACEMENT
# Routability-driven, since the stage registers otherwise pack against the west edges of the west
# pair's stage regions, where the wires from the column arrive, and overflowed the global route.
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# The top's own flops, stitched by location into 16 chains.
set scan_chain_file $build_dir/placed/scan_chains.txt
file mkdir $build_dir/placed
source flow/common/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
# Repair leaves the planned clock arrival at the slices as it is, since the tree is built to it.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# The legalizer keeps cells of no group out of the regions, so each buffer or gate that repair put
# inside a region joins it first, and stays where repair placed it.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}
set adopted 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach region $regions {
        lassign $region x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr adopted
            break
        }
    }
}
puts "place: $adopted repair cells joined the regions they lie in"
detailed_placement
improve_placement
check_placement

# SCAN CHAIN ENDS
# Stitched by location alone, the east chains ended in spine 3's forward group, 200 um from their
# scan_out pins, and those last registers, port registers for it, set the port skew in top-09
# (50.3 ps against 47.15 ps at SS). Each chain now ends at the column register nearest its
# scan_out pin instead, which takes the column's clock. The chains are rewired once the cells
# stand: made ahead of repair, the same change moved most cells by about 2 um, and the register
# tree built on that placement spread over 116 ps against 31 ps (run top-10).

# the scan input that a net reaches, through the buffers that repair put on the chain
proc scan_input_on {net} {
    set nets [list $net]
    set ::scan_nets_seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend ::scan_nets_seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}
# the chain's registers from scan_in to scan_out
proc scan_chain_order {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {[set input [scan_input_on $net]] ne ""} {
        lappend order [$input getInst]
        set net [[[$input getInst] findITerm QN] getNet]
    }
    set end [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    if {![llength $order] || $end ni $::scan_nets_seen} {
        error "scan chain $chain does not run from scan_in to scan_out"
    }
    return $order
}
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_ends [lindex [scan_chain_order $chain] end]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [regexp {^u_spine\d\.} [$inst getName]]
            || $inst in $chain_ends} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no column register left for the end of scan chain $chain"
    }

    # out of its place: the next register's scan input takes the net before it
    set before [[$nearest findITerm SI] getNet]
    set own [[$nearest findITerm QN] getNet]
    set next [scan_input_on $own]
    if {$next eq ""} {
        error "[$nearest getName] drives no scan input"
    }
    set left [$next getNet]
    $next disconnect
    $next connect $before
    [$nearest findITerm SI] disconnect
    # buffers of the old link that now drive nothing
    while {$left ne $own && ![llength [lmap iterm [$left getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
           && ![llength [$left getBTerms]]} {
        set driver [lindex [lmap iterm [$left getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $left
        set left $upstream
    }

    # onto the end of this chain
    set last [$scan_out getNet]
    [$nearest findITerm SI] connect $last
    $scan_out disconnect
    $scan_out connect $own
    lappend chain_ends $nearest
    puts [format "scan: chain %d ends at %s, %.1f um from scan_out" $chain [$nearest getName] \
        [microns $best]]
}
set channel [open $scan_chain_file w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [scan_chain_order $chain]
    puts $channel "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
        puts $channel "  [$inst getName]"
    }
}
close $channel
# the long wires that the moved ends leave
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/placed/reports
file mkdir $reports
report_worst_slack -max > $reports/setup.txt
report_tns >> $reports/setup.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded >> $reports/setup.txt
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
puts "placed: [exec cat $reports/area.txt]"
report_worst_slack -max
report_tns

# RAIL-END FEEDS
# A rail that runs on past its last strap feeds its end cells over thin M1 and M2 (70 and 46
# ohm/um). In top-08 the column's rows that end beside slice 1's corner reached their last stack
# 5 um short of their end, where repair buffers crowd, and sign-off read 2.6% of drop on VSS there.
# The grid is built again with short straps at every such rail end. It is built here, once the
# cells stand, because the same feeds built ahead of placement moved the placer's result and gave
# a register tree with 62 ps of skew, against 31 ps without them (run top-08).
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/top/grid.tcl
# Two more strap sets join the grid here. Nine M5 straps stand between the others across the
# column, where top-08's sign-off read 1.84% of VSS drop at its corners, and M7 straps stand
# between the others over the whole die, so that the slices' pins are fed from twice as many: top-08
# read 2.00% on VSS at slice 3's pins. Both were judged by the sign-off's own drop analysis on a
# routed layout (run top-09), since the flow's solver does not reproduce the drop at the slices'
# pins, and both come after placement for the reason above.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 9
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 7.4
pdngen -feed_rail_ends
check_power_grid -net VDD
check_power_grid -net VSS

save_stage placed
