set closing_stage 1
source flow/top/setup.tcl
source flow/common/reports.tcl

# SETTINGS
# Hold is repaired with release 1.0's ECO margin, since sign-off's extraction reads hold up to
# 5 ps worse than the router's own.
set eco_hold_margin 10
set eco_slew_target 310

# START
# Release 1.0's final database is read and never written: its stages stay under build/vrf.
read_db $env(ECO_START)
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
power_layer_rc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set build_dir $env(ECO_DIR)
set stage_dir $build_dir/patched
set reports $stage_dir/reports
file mkdir $reports/before

# Every cell of the start, by name, with its master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
# The port budgets' reference register is picked from the timing that the SDC reads, so it is read
# again on extracted wires, as in the routed stages.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports/before before
global_route -start_incremental

# PATCH
# scripts/eco_patch.py lists the cells to add with their connections, the pins to move onto new
# nets and the cells that then drive nothing. Nets of the start are found by name; new nets are
# made here.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}
proc patch_net {name} {
    if {![info exists ::patch_nets($name)]} {
        if {[string match eco_net* $name]} {
            set ::patch_nets($name) [odb::dbNet_create $::block $name]
        } else {
            set ::patch_nets($name) [find_net $name]
        }
    }
    return $::patch_nets($name)
}
set added {}
set registers {}
set rewired {}
set removed {}
set clock_peers [dict create]
set channel [open $env(ECO_PATCH)]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            # A new register takes its scan twin, as scan_swap.tcl gives every register.
            if {[info exists scan_twin($master_name)]} {
                set master_name $scan_twin($master_name)
                lappend registers $name
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend added $inst
        }
        connect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            if {$net_name eq "clock"} {
                continue
            }
            [$inst findITerm $pin] connect [patch_net $net_name]
        }
        reconnect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the start database"
            }
            set iterm [$inst findITerm $pin]
            lappend rewired [[$iterm getNet] getName] $net_name
            $iterm disconnect
            $iterm connect [patch_net $net_name]
        }
        remove {
            lassign $fields - name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the start database"
            }
            foreach iterm [$inst getITerms] {
                if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend rewired [$net getName]
                }
            }
            lappend removed $name
            odb::dbInst_destroy $inst
        }
        clock {
            dict set clock_peers [lindex $fields 1] [lrange $fields 2 end]
        }
        default {
            error "eco: unread patch line '$line'"
        }
    }
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $registers] of them registers, [llength $removed] removed"

# PLACES
# Each new cell starts at the mean place of the start's cells on its nets, and moves to the mean
# of all its neighbours a few times, so that a chain of new cells lies between its ends.
proc net_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}
proc centre {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
    } else {
        set box [$object getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst $added {
    set place($inst) {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach other [net_neighbours $inst] {
            if {[info exists place($other)]} {
                if {![llength $place($other)]} {
                    continue
                }
                lassign $place($other) x y
            } else {
                lassign [centre $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            set place($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}
foreach inst $added {
    if {![llength $place($inst)]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    lassign $place($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach region $regions {
        lassign $region x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            break
        }
    }
}

# CLOCK
# A new register joins the clock net that drives the registers of its group (scripts/eco_patch.py
# names them from the new netlist) nearest to it.
foreach name $registers {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set best ""
    foreach peer [dict get $clock_peers $name] {
        set other [$block findInst $peer]
        if {$other eq "NULL"} {
            error "eco: clock peer $peer of $name is not in the start database"
        }
        lassign [centre $other] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set clock_net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    lappend rewired [$clock_net getName]
    puts [format "eco: %s on clock net %s of %s, %.1f um away" $name [$clock_net getName] [$best getName] \
        [microns $best_distance]]
}

# SCAN
# Each new register takes scan_en and joins the top chain whose end register lies nearest, just
# ahead of that end, so every chain still ends at the column register nearest its scan_out pin.
set scan_enable [[$block findBTerm scan_en] getNet]
proc scan_end {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: scan_out\[$chain\] has no driver"
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return $driver
        }
        # the slices' chains pass the top with no register of its own
        if {[[$driver getMaster] isBlock]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco: no register behind scan_out\[$chain\]"
}
set chain_ends {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set end [scan_end $chain]
    if {$end ne ""} {
        lappend chain_ends $end
    }
}
puts "eco: [llength $chain_ends] top chains end at a register of their own"
foreach name $registers {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect $scan_enable
    lassign [centre $inst] x y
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
    set own [[$inst findITerm QN] getNet]
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $own
    lappend rewired [$into getName] [$own getName]
    puts [format "eco: %s stitched ahead of %s, %.1f um away" $name [$best getName] [microns $best_distance]]
}

# LEGALIZATION
# Only the new cells may move: every cell of the start is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# GLOBAL ROUTE OF THE PATCH
# The new and rewired nets are routed globally, and every net is timed on its global route for
# the repair.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_patch.rpt
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
file mkdir $reports/placed
report_stage $reports/placed placed
global_route -start_incremental

# REPAIR
# Only what the patch made may change: every other cell and net is held.
set own_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend own_nets $net
        }
    }
}
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend own_nets $net
    }
}
set own_nets [lsort -unique $own_nets]
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {$net ni $own_nets} {
        $net setDoNotTouch 1
    }
}
# The repair legalizes what it inserts, which may push a neighbour aside, so every start cell is
# locked from here to the end of the last legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_max_transition $eco_slew_target [current_design]
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net on a new cell, and every net whose pins changed, loses its wires and is routed again.
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "eco: start cell $name changed or moved: [dict get $before $name] to [list [[$inst getMaster] getName] [$inst getLocation]] ([$inst getPlacementStatus])"
        }
        continue
    }
    incr new_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $new_cells cells new, [llength $removed] removed, [dict size $touched] nets routed again"
set channel [open $reports/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage patched

# TIMING ON ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
file mkdir $reports/routed
report_stage $reports/routed patched
