# ENVIRONMENT
# Those of scripts/flat_design.tcl, and
# FLAT_REPORT          report written
# FLAT_PARASITICS      how each level's parasitics were made, for the report header
# FLAT_SPINE_TABLE     optional: the table of the paths between each slice's spine groups and its
#                      port registers written there, for the clock report (scripts/flat_spine.tcl)

source scripts/flat_design.tcl
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of vrf with four vrf_slice instances, $flat_mode mode, $flat_corner corner"
puts $report ""
foreach line $flat_inputs {
    puts $report "  $line"
}
puts $report "  parasitics: $::env(FLAT_PARASITICS)"

# PORT BUDGET REFERENCE
# The SDC counts port budgets from the register nearest the mean clock arrival. Read flat, that
# mean is over the registers of both levels, while the top alone takes its own registers only.
set reference [at_mean_arrival clk]
set reference_pin [lindex $reference end]
set reference_arrival [expr {([get_property $reference_pin arrival_max_rise] + [get_property $reference_pin arrival_min_rise]) / 2.0}]
set top_sum 0.0
set top_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set top_sum [expr {$top_sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr top_count
}
set top_mean [expr {$top_sum / $top_count}]
puts $report [format "  port budgets count from %s at %.1f ps; the top's own %d registers average %.1f ps" \
    [get_full_name $reference_pin] $reference_arrival $top_count $top_mean]
puts $report ""

# PATH CLASSES
# Each endpoint's worst path is classed by where it starts and ends: a port, the top, or a slice.
proc place {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^(u_slice\d)/} $name -> slice]} {
        return $slice
    }
    return top
}

proc path_class {end} {
    set from [place [get_property $end startpoint]]
    set to [place [get_property $end endpoint]]
    if {$from eq "port"} {
        return "input to $to"
    }
    if {$to eq "port"} {
        return "$from to output"
    }
    if {$from eq $to} {
        return "inside $from"
    }
    return "$from to $to"
}

set summary {}
set misses {}
foreach {side title} {max SETUP min HOLD} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        flat_error "no timed endpoint for $title"
    }
    array unset class_endpoints
    array unset class_failing
    array unset class_worst
    array unset class_total
    array unset class_from
    array unset class_to
    set design_worst 1e9
    set design_total 0.0
    set design_failing 0
    foreach end $ends {
        set class [path_class $end]
        set slack [get_property $end slack]
        if {![info exists class_endpoints($class)]} {
            set class_endpoints($class) 0
            set class_failing($class) 0
            set class_total($class) 0.0
            set class_worst($class) 1e9
        }
        incr class_endpoints($class)
        if {$slack < $class_worst($class)} {
            set class_worst($class) $slack
            set class_from($class) [get_property $end startpoint]
            set class_to($class) [get_property $end endpoint]
        }
        if {$slack < 0} {
            incr class_failing($class)
            set class_total($class) [expr {$class_total($class) + $slack}]
            incr design_failing
            set design_total [expr {$design_total + $slack}]
        }
        set design_worst [expr {min($design_worst, $slack)}]
    }
    puts $report "$title: worst path to each endpoint, slack in ps"
    puts $report [format "  %-26s %9s %9s %10s %11s" class endpoints violating "worst" "total neg"]
    foreach class [lsort -dictionary [array names class_endpoints]] {
        puts $report [format "  %-26s %9d %9d %10.1f %11.1f" $class $class_endpoints($class) $class_failing($class) \
            $class_worst($class) $class_total($class)]
    }
    puts $report [format "  %-26s %9d %9d %10.1f %11.1f" "all" [llength $ends] $design_failing $design_worst $design_total]
    puts $report ""
    lappend summary [format "%s WNS %.1f TNS %.1f (%d violating)" [string tolower $title] $design_worst $design_total $design_failing]
    if {$design_worst < 0 || $design_failing} {
        lappend misses [format "%s WNS %.1f ps, %d violating endpoints" [string tolower $title] $design_worst $design_failing]
    }

    # worst paths: overall, then across each slice boundary
    puts $report "$title: worst paths"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    puts $report $text
    foreach class [lsort -dictionary [array names class_endpoints]] {
        if {![regexp {u_slice\d to top|top to u_slice\d} $class]} continue
        set from $class_from($class)
        if {[place $from] ne "port"} {
            set from [get_cells -of_objects $from]
        }
        puts $report "$title: worst path $class"
        with_output_to_variable text [list report_checks -path_delay $side -from $from -to $class_to($class) \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1]
        puts $report $text
    }
}

# SPINE PATHS
# For the clock report's offset windows: the worst setup and hold path between each instance's
# spine groups and the slice's port registers, as the clock report defines the groups.
if {[info exists ::env(FLAT_SPINE_TABLE)] && $::env(FLAT_SPINE_TABLE) ne ""} {
    source scripts/flat_spine.tcl
    set clock_pins [flat_register_clock_pins]
    set rows {}
    foreach slice $flat_slices {
        set groups [flat_spine_groups $clock_pins $slice]
        foreach {direction starts ends} [list forward [dict get $groups forward] [dict get $groups port] \
                                             return [dict get $groups output] [dict get $groups return]] {
            foreach {check side} {setup max hold min} {
                lappend rows [list $slice $direction $check \
                                  {*}[flat_spine_paths "$slice $direction $check" $side $starts $ends]]
            }
        }
    }
    flat_spine_write $::env(FLAT_SPINE_TABLE) [flat_spine_header] $rows
    puts $report "SPINE PATHS: worst path to each end between the spine groups and the slice's port registers"
    puts $report "  forward: forward spine group to the port registers (those that rd_* and wr_* reach);"
    puts $report "  return: the slice's output registers (those that reach rsp_*) to the return spine group"
    puts $report [format "  %-10s %-8s %-6s %6s %7s %9s  %s" instance paths check ends starts slack "worst path"]
    foreach row $rows {
        lassign $row slice direction check ends starts slack from to
        puts $report [format "  %-10s %-8s %-6s %6d %7d %9.1f  %s -> %s" $slice $direction $check $ends $starts $slack $from $to]
    }
    puts $report ""
}

# SUMMARY
# The report is written whole either way; a negative slack stops the run.
set line "flat timing $flat_mode $flat_corner: [join $summary {, }]"
puts $report $line
close $report
puts $line
if {[llength $misses]} {
    puts "ERROR: flat timing $flat_mode $flat_corner missed: [join $misses {; }]"
    exit 3
}
