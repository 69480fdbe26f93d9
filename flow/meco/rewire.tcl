set closing_stage 1
source flow/top/setup.tcl
source flow/common/reports.tcl
set build_dir $::env(MECO_DIR)
set stage_dir $build_dir/final
set reports $stage_dir/reports
file mkdir $reports

# BASE
# Release 1.2's base top is read and never written. Only metal may change: no cell is added,
# removed, moved or resized, and the fill stays.
read_db $::env(MECO_BASE)
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
power_layer_rc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# REWIRE
# scripts/meco_plan.py gives each spare pin its net and moves the loads of the packet's issue to
# the new enable. New nets are made here; a spare input leaves its cluster's tie net.
set touched [dict create]
proc plan_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match meco_net* $name]} {
            error "meco: no net $name in the base"
        }
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name $net
    return $net
}
set claimed {}
set moved 0
set channel [open $::env(MECO_PLAN)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line action name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "meco: no pin $name/$pin in the base"
    }
    set iterm [$inst findITerm $pin]
    switch $action {
        connect {
            if {![string match spare_c* $name]} {
                error "meco: $name is not a spare"
            }
            if {$name ni $claimed} {
                lappend claimed $name
            }
        }
        move {
            incr moved
        }
        default {
            error "meco: unread plan line '$line'"
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect [plan_net $net_name]
}
close $channel
puts "meco: [llength $claimed] spares claimed, $moved loads moved, [dict size $touched] nets routed again"
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ROUTE OF THE CHANGED NETS
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $reports/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "meco: cell $name is new"
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "meco: cell $name changed or moved"
    }
    dict unset before $name
}
if {[dict size $before]} {
    error "meco: [dict size $before] cells of the base are gone"
}

# Saved ahead of extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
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
set missed {}
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {kind slack} [list setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]] {
        if {$slack < 0} {
            lappend missed "$corner $kind [format %.1f $slack]"
        }
    }
}
if {[llength $missed]} {
    error "meco: timing missed after the rewire: [join $missed {, }]"
}
puts "meco: setup and hold met at every corner"
