set closing_stage 1
source flow/top/setup.tcl
source flow/top/clock_arrival.tcl
source flow/vrf_clock.cfg.tcl
load_stage placed
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $build_dir/cts
set reports $stage_dir/reports
file mkdir $reports

# SLICE INSERTION
# The slices' port registers see the clock at their pin's arrival and the slice's insertion from
# there (port_registers, flow/top/clock_arrival.tcl).
foreach corner $flow_corners {
    foreach slew {10 20} {
        puts "cts: slice insertion at $corner with $slew ps at its pin [format %.1f [slice_insertion $corner $slew]] ps"
    }
}

# SLICE CLOCK PINS OFF THE TREE
# The tree builder would put the four slices on a macro tree of their own, balanced coarsely.
# They get their own trunk once the register tree stands.
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set slice_iterms [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vrf_slice"} continue
    regexp {^u_slice(\d)$} [$inst getName] -> number
    set iterm [$inst findITerm clk]
    $iterm disconnect
    dict set slice_iterms $number $iterm
}

# The legalizer keeps cells of no group out of every region, and the column is all regions, so a
# clock cell that lies in a region joins it before it is legalized.
proc settle {} {
    set regions {}
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach region $regions {
            lassign $region x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                break
            }
        }
    }
    detailed_placement
    if {$::routes_open} {
        global_route -end_incremental
        global_route -start_incremental
    }
    estimate
}

# Wires are estimated by placement until the trunk stands, and by global routes after. On global
# routes the register tree came 28 to 44 ps later and the slices' pins only 9 to 11 ps later than
# placement estimates gave, so a balance made on placement estimates put the return registers
# after the slices' port registers and missed hold there by 60 ps.
set clock_routes 0
set routes_open 0
proc estimate {} {
    if {$::clock_routes} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# REGISTER TREE
# Spine stages and column on one tree, the gated branches balanced against the free ones.
clock_tree_synthesis -buf_list $register_tree_cells -root_buf [lindex $register_tree_cells end] \
    -max_skew $clock_max_skew
set tree_inputs {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend tree_inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set tree_root [$iterm getInst]
    }
}
puts "cts: register tree from [$tree_root getName]"
settle

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [clock_groups]

# SLICE TRUNK
# A root buffer beside the clock pin feeds a trunk along the spine's centre line to a tap at the
# clock pins of each pair, and each tap a driver beside each slice's pin. The east pair sits
# 118 um further out, behind a relay just past the west tap.
proc place_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}
proc clock_wire {name driver buffers {pins {}}} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach buffer $buffers {
        [$buffer findITerm A] connect $net
    }
    foreach pin $pins {
        $pin connect $net
    }
    return $net
}
proc named_cells {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [centre [[lindex [$clock_bterm getBPins] 0] getBBox]] clock_x clock_y
foreach {number iterm} $slice_iterms {
    lassign [centre [$iterm getBBox]] pin_x($number) pin_y($number)
}
set trunk_root [place_cell clock_slice_root $slice_trunk_cell [expr {$clock_x + 2.0}] $clock_y]
[$trunk_root findITerm A] connect $clock_net
set tap(west) [place_cell clock_slice_tap_west $slice_trunk_cell $pin_x(0) $clock_y]
set tap(east) [place_cell clock_slice_tap_east $slice_trunk_cell $pin_x(2) $clock_y]
set relay [place_cell clock_slice_relay $slice_trunk_cell [expr {$pin_x(0) + 10.0}] $clock_y]
clock_wire clock_slice_trunk $trunk_root [list $tap(west) $relay]
clock_wire clock_slice_trunk_east $relay [list $tap(east)]
set pair_slices {west {0 1} east {2 3}}
foreach {pair numbers} $pair_slices {
    set drivers {}
    foreach number $numbers {
        # beside the pin, on the spine's side of the slice edge
        set y [expr {$pin_y($number) > $clock_y ? $pin_y($number) - 3.0 : $pin_y($number) + 3.0}]
        set driver($number) [place_cell clock_slice_driver$number [lindex $slice_driver_cells 0] $pin_x($number) $y]
        clock_wire clock_slice$number $driver($number) {} [list [dict get $slice_iterms $number]]
        lappend drivers $driver($number)
    }
    clock_wire clock_slice_pair_$pair $tap($pair) $drivers
}
settle

# GLOBAL ROUTES
# From here every change is routed incrementally, so that balance and repair see routed wires.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set clock_routes 1
global_route -start_incremental
set routes_open 1
estimate

# BALANCE
# Each slice's port registers (its pin's arrival plus its own insertion) should see the clock
# slice_port_lead ps after the spine's return registers and as long before its forward ones. Here
# the register tree is set for the return groups before their delay chains, which add about
# return_chain_allowance ps, and the chains aim extraction_lead ps late. A master swap keeps the
# wires, so the misses are read on the last estimate.
proc group_mean {name corner} {
    lassign [arrival_spread [sampled [dict get $::groups $name] 8] $corner] mean
    return $mean
}
proc port_miss {number corner} {
    set port [port_registers $number $corner]
    set target [expr {[group_mean return$number $corner] + $::slice_port_lead
        + [dict get $::return_chain_allowance $corner] - [dict get $::extraction_lead $corner]}]
    return [expr {$port - $target}]
}
# the larger miss of the two corners, with its sign
proc worst_miss {number} {
    set worst 0.0
    foreach corner $::flow_corners {
        set miss [port_miss $number $corner]
        if {abs($miss) > abs($worst)} {
            set worst $miss
        }
    }
    return $worst
}

# The register tree waits for the latest slice, the east pair's, through delay buffers at its root.
# It takes at least min_root_delays of them, so that the taps can choose among delay cells of every
# threshold voltage for the pair's miss at both corners.
set delays 0
while {$delays < $max_root_delays} {
    set late 0.0
    foreach number {0 1 2 3} {
        set late [expr {max($late, [port_miss $number slow])}]
    }
    puts [format "cts: slices %.1f ps late for the register tree after %d root delays" $late $delays]
    if {$late < $root_delay_step / 2 && $delays >= $min_root_delays} break
    insert_buffer -buffer_cell $root_delay_cell -load_pins $tree_inputs -buffer_name clock_root_delay \
        -net_name clock_root_delay -location [list [expr {$clock_x + 4.0}] $clock_y]
    settle
    incr delays
}

# Then each slice's driver is sized to its target, and a pair that stays early waits behind delay
# cells at its tap, each the one of tap_delay_cells that leaves the pair nearest its target at both
# corners. One that leaves the pair further off than it was is taken out again.
proc tune_driver {number} {
    set best ""
    set best_miss 1e9
    foreach cell $::slice_driver_cells {
        $::driver($number) swapMaster [[ord::get_db] findMaster $cell]
        set miss [worst_miss $number]
        if {abs($miss) < abs($best_miss)} {
            set best $cell
            set best_miss $miss
        }
    }
    $::driver($number) swapMaster [[ord::get_db] findMaster $best]
    return [list $best $best_miss]
}
# {worst miss at either corner, earliest miss at SS} of a pair once its drivers are sized
proc tune_pair {numbers} {
    set worst 0.0
    set early 0.0
    foreach number $numbers {
        lassign [tune_driver $number] cell miss
        set slow [port_miss $number slow]
        puts [format "cts: slice %d port registers %+.1f ps from target at SS, %+.1f ps at worst, driver %s" \
            $number $slow $miss $cell]
        set worst [expr {max($worst, abs($miss))}]
        set early [expr {min($early, $slow)}]
    }
    return [list $worst $early]
}
foreach {pair numbers} $pair_slices {
    for {set round 0} {$round <= $max_root_delays} {incr round} {
        lassign [tune_pair $numbers] worst early
        if {$early > -$root_delay_step / 2} break
        set known [named_cells clock_${pair}_delay]
        insert_buffer -buffer_cell [lindex $tap_delay_cells 0] -load_pins [list [get_full_name [get_pins clock_slice_tap_$pair/A]]] \
            -buffer_name clock_${pair}_delay -net_name clock_${pair}_delay \
            -location [list $pin_x([lindex $numbers 0]) $clock_y]
        set added [lmap cell [named_cells clock_${pair}_delay] {expr {$cell in $known ? [continue] : $cell}}]
        if {[llength $added] != 1} {
            error "cts: [llength $added] delay cells added at the $pair tap"
        }
        set added [lindex $added 0]
        settle
        set best_cell ""
        set best_worst $worst
        foreach cell $tap_delay_cells {
            $added swapMaster [[ord::get_db] findMaster $cell]
            lassign [tune_pair $numbers] after_worst
            puts [format "cts: %s tap delay %s leaves the pair within %.1f ps" $pair $cell $after_worst]
            if {$after_worst < $best_worst} {
                set best_cell $cell
                set best_worst $after_worst
            }
        }
        if {$best_cell eq ""} {
            puts "cts: no delay cell at the $pair tap brings the pair nearer its target, none added"
            remove_buffers [get_cells [$added getName]]
            settle
            tune_pair $numbers
            break
        }
        $added swapMaster [[ord::get_db] findMaster $best_cell]
        settle
    }
}

# SPINE GROUP DELAYS
# Each spine group takes the clock at its target beside the slice's port registers, slice_port_lead
# ps after them (forward) or before them (return), through a chain of two delay cells ahead of each
# of its clock gates and of its free registers. The slice's insertion shrinks from
# the slow to the fast corner by another share than the top's cells do, so each cell is chosen for
# the smaller of its two misses at both corners; the cells' threshold voltages differ in that share.
# Each target lies extraction_lead ps later, since extraction reads the register tree earlier than
# global routes do, and the ECO's first round sets the chains again on extracted wires.

# A chain of delay cells ahead of the given clock pins, named clock_NAME_delay, NAME_delay1 and so on.
proc insert_chain {name load_pins length location} {
    set cells {}
    set loads $load_pins
    for {set i 0} {$i < $length} {incr i} {
        set cell_name clock_${name}_delay$i
        insert_buffer -buffer_cell [lindex $::spine_delay_cells 0] -load_pins $loads -load_pins_on_diff_nets \
            -buffer_name $cell_name -net_name $cell_name -location $location
        set cell [named_cells $cell_name]
        lappend cells {*}$cell
        set loads [list [get_full_name [get_pins [[lindex $cell 0] getName]/A]]]
    }
    return $cells
}

foreach number {0 1 2 3} {
    set targets(forward) {}
    set targets(return) {}
    foreach corner $flow_corners {
        set port [expr {[port_registers $number $corner] + [dict get $extraction_lead $corner]}]
        lappend targets(forward) $corner [expr {$port + $slice_port_lead}]
        lappend targets(return) $corner [expr {$port - $slice_port_lead}]
    }
    set chains {}
    set gated {}
    foreach {kind name} {forward u_read_gate forward u_write_gate return u_return_gate} {
        set gate [$block findInst u_spine$number.$name.u_cell]
        if {$gate eq "NULL"} {
            error "cts: no clock gate u_spine$number.$name.u_cell"
        }
        set pins [gated_register_pins $gate]
        set gated [concat $gated $pins]
        lassign [$gate getLocation] x y
        set cells [insert_chain spine${number}_$name [list [$gate getName]/CLK] 2 [list [microns $x] [microns $y]]]
        lappend chains $kind $name $cells $pins
    }
    foreach kind {forward return} {
        set free {}
        foreach pin [dict get $groups $kind$number] {
            set name [get_full_name $pin]
            if {[string map {\\ ""} $name] ni $gated} {
                lappend free $name
            }
        }
        if {[llength $free]} {
            set first [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $free 0]]]]]
            lassign [$first getLocation] x y
            set cells [insert_chain spine${number}_${kind}_free $free 2 [list [microns $x] [microns $y]]]
            lappend chains $kind free $cells $free
        }
    }
    settle
    foreach {kind name cells pins} $chains {
        set pins [lmap pin $pins {get_pins $pin}]
        set drivers {}
        if {$name eq "free"} {
            set drivers $spine_register_drivers
        }
        set cost [tune_chain $cells [sampled $pins [expr {max(1, [llength $pins] / 64)}]] $targets($kind) $drivers]
        puts [format "cts: slice %d %s %s %d registers within %.1f ps of target, %s" $number $kind $name \
            [llength $pins] $cost [join [lmap cell $cells {[$cell getMaster] getName}]]]
    }
}

# COLUMN CLOCK GATES
# The enables of the column's input gates come straight from the ports, and their clock arrives
# ahead of their registers by the gated branch's insertion, so they get little of the period. The
# kit's plain gate checks its enable about 30 ps closer to the clock edge than the gates with
# separate drive that repair picks, and it drives the few buffers of a branch as well, so every
# column gate gets it and keeps it through repair.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match u_request_pipe.* [$inst getName]] && [string match ICG*DC_* $master]} {
        $inst swapMaster [[ord::get_db] findMaster $column_gate_cell]
        $inst setDoNotTouch 1
        puts "cts: [$inst getName] $master to $column_gate_cell"
    }
}

# The hand-built branches stay as they are through repair.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# REPORT
proc clock_report {file} {
    estimate
    set groups [clock_groups]
    set channel [open $file w]
    foreach corner $::flow_corners {
        foreach number {0 1 2 3} {
            set pin [slice_pin_arrival $number $corner]
            set port [port_registers $number $corner]
            lassign [arrival_spread [dict get $groups forward$number] $corner] forward_mean forward_min forward_max
            lassign [arrival_spread [dict get $groups return$number] $corner] return_mean return_min return_max
            set low [tcl::mathfunc::min $forward_min $return_min $port]
            set high [tcl::mathfunc::max $forward_max $return_max $port]
            set line [format "%s slice %d pin %.1f port registers %.1f forward %.1f (%.1f to %.1f, %+.1f) return %.1f (%.1f to %.1f, %+.1f) window %.1f ps" \
                $corner $number $pin $port $forward_mean $forward_min $forward_max [expr {$forward_mean - $port}] \
                $return_mean $return_min $return_max [expr {$return_mean - $port}] [expr {$high - $low}]]
            puts "clock: $line"
            puts $channel $line
        }
        lassign [arrival_spread [dict get $groups column] $corner] mean low high
        set line [format "%s column mean %.1f min %.1f max %.1f spread %.1f ps" $corner $mean $low $high [expr {$high - $low}]]
        puts "clock: $line"
        puts $channel $line
    }
    close $channel
}
clock_report $reports/clock_tree.txt

# REPAIR
# The port budgets count from the register nearest the mean arrival, which the SDC finds only once
# every delay above is in place.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate
repair_timing -setup -setup_margin $setup_margin
# The kit's delay cells hold more per area than buffers; only hold repair gets them.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set routes_open 0
estimate

# REPORTS
source flow/common/reports.tcl
report_stage $reports cts
clock_report $reports/clock.txt

save_stage cts
