# PROCEDURES
# report_stage FOLDER STAGE      timing, limits, area, hold cells
# report_hold_ends FILE CORNER   hold misses by pin name

proc report_stage {folder stage} {
    set summary {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -group_path_count 20 -corner $corner \
            -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 \
            > $folder/setup_$corner.txt
        report_checks -path_delay min -group_path_count 20 -corner $corner \
            -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 \
            > $folder/hold_$corner.txt
        set wns [worst_slack -corner $corner -max]
        set tns [total_negative_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        lappend summary [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f" $corner $wns $tns $hold]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
    report_design_area > $folder/area.txt

    # utilization, cells and macros over the core
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set flops 0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[$master isSequential]} {
                incr flops
            }
            if {[string match hold* [$inst getName]]} {
                incr hold_cells
                set hold_area [expr {$hold_area + $area}]
            }
        }
    }
    lappend summary [format "cells %d flops %d cell area %.0f um2 macros %.0f um2 core %.0f um2 utilization %.3f" \
        $cells $flops $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]
    lappend summary [format "hold cells %d area %.1f um2, %.1f%% of cell area" \
        $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    set channel [open $folder/summary.txt w]
    foreach line $summary {
        puts "$stage: $line"
        puts $channel $line
    }
    close $channel
}

# hold misses by pin name (D, SI, wdata_in)
proc report_hold_ends {file corner} {
    with_output_to_variable text [list report_checks -path_delay min -slack_max 0 -corner $corner \
        -group_path_count 100000 -format end]
    set counts {}
    set ends {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
            continue
        }
        regsub {^.*/} $endpoint {} pin
        regsub {\[[0-9]+\]$} $pin {} pin
        dict incr counts $pin
        lappend ends $line
    }
    set channel [open $file w]
    dict for {pin count} $counts {
        puts $channel "$pin $count"
    }
    puts $channel [join $ends \n]
    close $channel
    return $counts
}
