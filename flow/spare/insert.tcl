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
source flow/spare/$level.cfg.tcl
set build_dir $::env(SPARE_DIR)
set stage_dir $build_dir/spared
set reports $stage_dir/reports
file mkdir $reports/before $reports/placed

# START
# The start database is read and never written.
read_db $::env(SPARE_START)
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
power_layer_rc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports/before before

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

set_routing_layers -signal $spare_signal_layers -clock $spare_clock_layers
foreach {layers adjustment} $spare_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# PLAN
set plan_cells {}
set plan_flop ""
set plan_ties {}
set channel [open $spare_plan]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    switch [lindex $line 0] {
        cell { lappend plan_cells [lindex $line 1] [lindex $line 2] }
        flop { set plan_flop [lindex $line 1] }
        flops { }
        tie { lappend plan_ties [lindex $line 1] }
        default { error "spares: unread plan line '$line'" }
    }
}
close $channel
foreach name [concat [dict keys $plan_cells] $plan_flop $plan_ties] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
}

# LOGIC CELLS
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    return [expr {![string match -nocase {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]
        && ![string match {TAPCELL*} [$master getName]] && ![string match {TIE*} [$master getName]]}]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set logic {}
foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
        lappend logic [centre $inst]
    }
}
puts "spares: [llength $logic] logic cells"

# CLUSTER CENTRES
# Centres start on a hexagonal lattice whose disks of the planning bound cover the plane. A lattice
# point with no logic cell within the bound is dropped, and one farther than a few um from the
# nearest logic cell moves onto it, out of macros and blocks. A cell still beyond the bound gets
# a cluster of its own, farthest first.
set core [$block getCoreArea]
set radius [expr {double([ord::microns_to_dbu $spare_planning_bound])}]
set column_pitch [expr {$radius * sqrt(3.0)}]
set row_pitch [expr {$radius * 1.5}]
set snap [expr {double([ord::microns_to_dbu 4.0])}]
set centres {}
set row 0
for {set y [expr {[$core yMin] + $radius / 2}]} {$y < [$core yMax] + $radius / 2} {set y [expr {$y + $row_pitch}]} {
    set offset [expr {($row % 2) * $column_pitch / 2}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $column_pitch / 2} {set x [expr {$x + $column_pitch}]} {
        set best 1e18
        foreach point $logic {
            lassign $point px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $point
            }
        }
        if {$best > $radius} {
            continue
        }
        lappend centres [expr {$best > $snap ? $nearest : [list $x $y]}]
    }
    incr row
}
set grid_clusters [llength $centres]

# uncovered CENTRES: new centres, one at a time at the farthest cell beyond the planning bound
proc uncovered {centres} {
    set limit [expr {double([ord::microns_to_dbu $::spare_planning_bound])}]
    set distances {}
    foreach point $::logic {
        lassign $point x y
        set best 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
        }
        lappend distances $best
    }
    set found {}
    while 1 {
        set worst -1
        set worst_distance $limit
        set index 0
        foreach distance $distances {
            if {$distance > $worst_distance} {
                set worst $index
                set worst_distance $distance
            }
            incr index
        }
        if {$worst < 0} {
            return $found
        }
        set added [lindex $::logic $worst]
        lappend found $added
        lassign $added cx cy
        set index 0
        foreach point $::logic distance $distances {
            lassign $point x y
            lset distances $index [expr {min($distance, hypot($x - $cx, $y - $cy))}]
            incr index
        }
    }
}
set centres [concat $centres [uncovered $centres]]
puts [format "spares: %d clusters planned, %d from the lattice, %d added for cells beyond %.1f um" [llength $centres] \
    $grid_clusters [expr {[llength $centres] - $grid_clusters}] $spare_planning_bound]

# FLOP LEAVES
# A leaf is a clock net on flops whose drivers, through buffers and inverters, reach the root.
proc leaf_root {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set leaf_flops {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set flops {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    if {![llength $flops] || [leaf_root $net] ne $spare_flop_root} {
        continue
    }
    if {[llength $spare_flop_area]} {
        lassign $spare_flop_area ax0 ay0 ax1 ay1
        set sx 0.0
        set sy 0.0
        foreach flop $flops {
            lassign [centre $flop] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set mx [ord::dbu_to_microns [expr {int($sx / [llength $flops])}]]
        set my [ord::dbu_to_microns [expr {int($sy / [llength $flops])}]]
        if {$mx < $ax0 || $mx > $ax1 || $my < $ay0 || $my > $ay1} {
            continue
        }
    }
    foreach flop $flops {
        lappend leaf_flops $flop $net
    }
}
puts "spares: [expr {[llength $leaf_flops] / 2}] flops on the leaves that may take a spare flop"

# SCAN CHAIN ENDS
proc scan_end {port} {
    set net [$port getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            return ""
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set chain_ends {}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set end [scan_end $bterm]
        if {$end ne ""} {
            lappend chain_ends $end
        }
    }
}
puts "spares: [llength $chain_ends] scan chains end at a register of this level"

# REGIONS
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}
proc join_region {inst x y} {
    foreach region $::regions {
        lassign $region x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            return
        }
    }
}

# SPARES
# Every input is tied, the first to the cluster's TIEHI and the rest to its TIELO, and every
# output is left open.
proc new_cell {name master_name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    join_region $inst $x $y
    lappend ::added $inst
    return $inst
}
proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}
set added {}
set flops_added {}
set rewired {}
set clusters {}

proc add_cluster {x y} {
    global block plan_cells plan_ties plan_flop leaf_flops chain_ends spare_flop_reach
    set prefix spare_c[llength $::clusters]
    set cells {}
    set high_cell [new_cell ${prefix}_tiehi [lindex $plan_ties 0] $x $y]
    set low_cell [new_cell ${prefix}_tielo [lindex $plan_ties 1] $x $y]
    lappend cells $high_cell $low_cell
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$high_cell findITerm H] connect $high
    [$low_cell findITerm L] connect $low
    foreach {master_name count} $plan_cells {
        set kind [string tolower [lindex [split $master_name _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell ${prefix}_${kind}_$index $master_name $x $y]
            lappend cells $inst
            set first 1
            foreach iterm [signal_inputs $inst] {
                $iterm connect [expr {$first ? $high : $low}]
                set first 0
            }
        }
    }

    # spare flop on the nearest leaf flop's clock and scan enable, ahead of the nearest chain end
    set nearest ""
    set nearest_distance [ord::microns_to_dbu $spare_flop_reach]
    foreach {flop net} $leaf_flops {
        lassign [centre $flop] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance <= $nearest_distance} {
            set nearest $flop
            set nearest_net $net
            set nearest_distance $distance
        }
    }
    if {$plan_flop ne "" && $nearest ne "" && [llength $chain_ends]} {
        set inst [new_cell ${prefix}_flop_0 $plan_flop $x $y]
        lappend cells $inst
        [$inst findITerm CLK] connect $nearest_net
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
        set best ""
        foreach end $chain_ends {
            lassign [centre $end] ex ey
            set distance [expr {abs($ex - $x) + abs($ey - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $end
                set best_distance $distance
            }
        }
        set into [[$best findITerm SI] getNet]
        [$inst findITerm SI] connect $into
        set own [odb::dbNet_create $block ${prefix}_scan]
        [$inst findITerm QN] connect $own
        [$best findITerm SI] disconnect
        [$best findITerm SI] connect $own
        lappend ::rewired [$nearest_net getName] [$into getName] [[$nearest findITerm SE] getNet]
        lappend ::flops_added $inst
        puts [format "spares: %s on clock %s of %s, %.1f um away, ahead of %s, %.1f um away" [$inst getName] \
            [$nearest_net getName] [$nearest getName] [ord::dbu_to_microns [expr {int($nearest_distance)}]] \
            [$best getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]
    }
    lappend ::clusters $cells
}

# LEGALIZATION
# Only the clusters of this round may move: every other cell is locked meanwhile. A cluster that
# the legalizer pushed away from its planned centre is measured where it landed, and a cell left
# beyond the planning bound gets a cluster in the next round.
proc legalize {fresh} {
    set movable [dict create]
    foreach inst $fresh {
        dict set movable $inst 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
proc cluster_centres {} {
    set found {}
    foreach cells $::clusters {
        set sx 0.0
        set sy 0.0
        foreach inst $cells {
            lassign [centre $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend found [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
    }
    return $found
}
for {set round 1} {$round <= 6} {incr round} {
    set start [llength $added]
    foreach centre $centres {
        add_cluster {*}$centre
    }
    legalize [lrange $added $start end]
    set centres [uncovered [cluster_centres]]
    puts "spares: round $round, [llength $::clusters] clusters placed, [llength $centres] more needed"
    if {![llength $centres]} {
        break
    }
}
if {[llength $centres]} {
    error "spares: cells still beyond $spare_planning_bound um of a cluster after six rounds"
}
global_connect
check_placement -verbose
puts "spares: [llength $added] cells added in [llength $clusters] clusters, [llength $flops_added] of them flops"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        error "spares: start cell $name changed or moved"
    }
}
write_db $stage_dir/${design}_placed.odb

# ROUTE OF THE CHANGED NETS
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $rewired {
    if {![string match *dbNet* $net]} {
        set net [$block findNet $net]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spares: [dict size $touched] nets routed again"
set channel [open $reports/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
