# ENVIRONMENT
# Those of scripts/flat_design.tcl, and
# FLAT_REPORT            report written, one corner
# FLAT_PARASITICS        how each level's parasitics were made, for the report header
# FLAT_SLICE_INSERTION   the slice's register insertion budget from its clock pin at SS, ps
# FLAT_SPINE_TABLE       the flat timing's table of the spine paths at this mode and corner, made
#                        from the same inputs (scripts/flat_timing.tcl, scripts/flat_spine.tcl)

source scripts/flat_design.tcl
source scripts/flat_spine.tcl
if {![info exists ::env(FLAT_SPINE_TABLE)] || $::env(FLAT_SPINE_TABLE) eq ""} {
    flat_error "FLAT_SPINE_TABLE names no table of the spine paths"
}
set spine_table [flat_spine_read $::env(FLAT_SPINE_TABLE) [flat_spine_header]]

# BUDGETS
# The slice's register insertion is a ceiling. Each spine group's offset from the slice's port
# registers is judged inside the window that the slack of the paths it serves leaves (the report's
# header tells how); the plan's 15 ps offsets are the flow's aim and no budget.
set insertion_budget $::env(FLAT_SLICE_INSERTION)
set register_spread_limit 25.0
set sram_lead 25.0
set sram_lead_tolerance 12.0
set spine_offset_aim 15.0
set group_spread_limit 20.0
set window_limit 50.0
set slice_skew_limit 80.0
set design_skew_limit 100.0
set insertion_limit 595.0
set met 0
set missed 0
# names of the missed budgets, with their instance
set missed_names {}
set budget_scope design
set report [open $::env(FLAT_REPORT) w]

proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# count, min, mean, max and spread of the arrivals at the pins
proc arrivals {pins} {
    set times [lmap pin $pins {arrival $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# A budget line; within gives the largest allowed distance from the target.
proc judge {name value target within} {
    global met missed report
    if {abs($value - $target) <= $within + 1e-9} {
        set verdict met
        incr met
    } else {
        set verdict MISSED
        incr missed
        lappend ::missed_names "$::budget_scope: $name"
    }
    puts $report [format "  %-52s %8.1f ps   %s (target %.0f, within %.1f)" $name $value $verdict $target $within]
}
# An offset inside its window; an empty bound is none.
proc judge_window {name value low high} {
    global met missed report
    if {($low eq "" || $value >= $low - 1e-9) && ($high eq "" || $value <= $high + 1e-9)} {
        set verdict met
        incr met
    } else {
        set verdict MISSED
        incr missed
        lappend ::missed_names "$::budget_scope: $name"
    }
    puts $report [format "  %-52s %+8.1f ps   %s (window %s to %s)" $name $value $verdict \
        [bound $low] [bound $high]]
}
proc bound {value} {
    if {$value eq ""} {
        return "no bound"
    }
    return [format %+.1f $value]
}
# A figure that the flow aims at, with no verdict and not counted.
proc aim {name value target} {
    global report
    puts $report [format "  %-52s %8.1f ps   the flow's aim %.0f, no budget" $name $value $target]
}
proc judge_max {name value limit} {
    global met missed report
    if {$value <= $limit + 1e-9} {
        set verdict met
        incr met
    } else {
        set verdict MISSED
        incr missed
        lappend ::missed_names "$::budget_scope: $name"
    }
    puts $report [format "  %-52s %8.1f ps   %s (limit %.0f)" $name $value $verdict $limit]
}

# HEADER
puts $report "Clock arrival at both levels, $flat_mode mode, $flat_corner corner"
puts $report ""
foreach line $flat_inputs {
    puts $report "  $line"
}
puts $report "  parasitics: $::env(FLAT_PARASITICS)"
puts $report "  Arrivals are from the clock edge at the clock port, midway between early and late, in ps."
puts $report "  A slice's clock pin is taken at the output of its driver, which stands beside it."
puts $report ""
puts $report "  Offset windows. O_f and O_r are the mean arrival of the forward and the return spine group"
puts $report "  less that of the slice's port registers. The forward paths run from the forward group to the"
puts $report "  port registers; a later forward group takes setup slack and gives hold slack, so with S_f and"
puts $report "  H_f their worst setup and hold slack O_f may lie in \[O_f - H_f, O_f + S_f\]. The return paths"
puts $report "  run from the slice's output registers (those that reach rsp_*) to the return group; a later"
puts $report "  return group gives setup slack and takes hold slack: \[O_r - S_r, O_r + H_r\]. The slacks are the"
puts $report "  worst path to each end between those registers alone, with the SDC's uncertainty, from the"
puts $report "  flat timing of the same inputs ([dict get $spine_table timer]): $::env(FLAT_SPINE_TABLE)."
if {[dict exists $spine_table u_slice0 forward setup]} {
    set fast_setup "bounds them too, as the flat run reports it"
} else {
    set fast_setup "is not in the flat run, so hold alone bounds them"
}
if {$flat_corner eq "SS"} {
    puts $report "  Setup and hold bound the windows at SS."
} else {
    puts $report "  Hold bounds the windows at $flat_corner; setup, a target at SS only, $fast_setup."
}
puts $report ""

# REGISTERS
# Edge-triggered registers of each level by their clock pins; clock gates and SRAMs apart.
set clock_pin [flat_register_clock_pins]
set registers [dict create top {}]
foreach slice $flat_slices {
    dict set registers $slice {}
}
dict for {cell_name pin} $clock_pin {
    if {![regexp {^(u_slice\d)/} $cell_name -> level]} {
        set level top
    }
    dict lappend registers $level $pin
}

# The group of each sink, by pin name, for the earliest and latest sinks: the top's registers are
# in a spine group or in the west column.
set sink_group [dict create]
foreach pin [dict get $registers top] {
    set name [get_full_name $pin]
    if {[regexp {^u_spine(\d)\.} $name -> number]} {
        dict set sink_group $name "spine $number, in neither group"
    } else {
        dict set sink_group $name column
    }
}

set all_sinks [dict get $registers top]
set top_figures [arrivals [dict get $registers top]]
set slice_rows {}

# INSTANCES
foreach slice $flat_slices {
    regexp {(\d)$} $slice -> number
    set budget_scope $slice

    # groups
    set slice_registers [dict get $registers $slice]
    set sram_pins {}
    foreach macro [get_cells -quiet -filter "ref_name == fakeregfile_128x64" $slice/*] {
        lappend sram_pins {*}[get_pins [get_full_name $macro]/rclk] {*}[get_pins [get_full_name $macro]/wclk]
    }
    set spine [flat_spine_groups $clock_pin $slice]
    set port_pins [dict get $spine port]
    set forward_pins [dict get $spine forward]
    set return_pins [dict get $spine return]
    set forward_others [dict get $spine forward_others]
    set return_others [dict get $spine return_others]
    set groups [list "slice registers" $slice_registers "SRAM clock pins" $sram_pins \
                    "slice port registers" $port_pins "slice output registers" [dict get $spine output] \
                    "forward spine u_spine$number" $forward_pins "return spine u_spine$number" $return_pins]
    foreach {group pins} $groups {
        if {![llength $pins]} {
            close $report
            flat_error "$slice: no $group found"
        }
    }
    lappend all_sinks {*}$slice_registers {*}$sram_pins
    foreach pin $slice_registers {
        dict set sink_group [get_full_name $pin] "slice $number registers"
    }
    foreach pin $sram_pins {
        dict set sink_group [get_full_name $pin] "slice $number SRAM clock pins"
    }
    foreach pin $forward_pins {
        dict set sink_group [get_full_name $pin] "forward spine $number"
    }
    foreach pin $return_pins {
        dict set sink_group [get_full_name $pin] "return spine $number"
    }

    # slice clock pin, taken at the output of its driver, which stands beside it
    set clock_net [get_nets -of_objects [get_pins $slice/clk]]
    set driver ""
    foreach pin [get_pins -of_objects $clock_net] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        close $report
        flat_error "$slice: no driver of its clock pin"
    }
    set pin_arrival [arrival $driver]

    # table
    lassign [arrivals $port_pins] port_count port_low port_mean port_high port_spread
    puts $report [format "%s at %s: clock pin driven by %s, arriving at %.1f ps" $slice $flat_corner [get_full_name $driver] $pin_arrival]
    puts $report [format "  registers outside u_spine%d: %d feed the slice's inputs, %d take its outputs" $number $forward_others $return_others]
    puts $report [format "  %-30s %6s %8s %8s %8s %8s %9s %10s" group count min mean max spread "to ports" "from pin"]
    foreach {group pins} $groups {
        lassign [arrivals $pins] count low mean high spread
        set figures($group) [list $count $low $mean $high $spread]
        puts $report [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f %+9.1f %10.1f" $group $count $low $mean $high $spread \
            [expr {$mean - $port_mean}] [expr {$mean - $pin_arrival}]]
    }
    puts $report ""
    lassign $figures(slice registers) count register_low register_mean register_high register_spread
    lassign $figures(SRAM clock pins) count sram_low sram_mean sram_high
    lassign $figures(forward spine u_spine$number) count forward_low forward_mean forward_high forward_spread
    lassign $figures(return spine u_spine$number) count return_low return_mean return_high return_spread

    # slice insertion budget, at SS
    if {$flat_corner eq "SS"} {
        judge_max "register insertion from the slice clock pin" [expr {$register_mean - $pin_arrival}] \
            $insertion_budget
        judge_max "register spread" $register_spread $register_spread_limit
        judge "SRAM clock pins ahead of the registers" [expr {$register_mean - $sram_mean}] $sram_lead $sram_lead_tolerance
    }

    # spine offsets inside the windows that their paths leave, every corner
    set forward_offset [expr {$forward_mean - $port_mean}]
    set return_offset [expr {$return_mean - $port_mean}]
    foreach direction {forward return} {
        set paths($direction) [dict get $spine_table $slice $direction]
        lassign [dict get $paths($direction) hold] hold_ends hold_starts hold_slack($direction)
        set setup_slack($direction) ""
        set setup_text "setup not in the flat run"
        if {[dict exists $paths($direction) setup]} {
            lassign [dict get $paths($direction) setup] setup_ends setup_starts setup_slack($direction)
            set setup_text [format "setup %+.1f ps over %d ends from %d registers" $setup_slack($direction) $setup_ends $setup_starts]
        }
        set path_text($direction) [format "%s; hold %+.1f ps over %d ends from %d registers" $setup_text \
            $hold_slack($direction) $hold_ends $hold_starts]
    }
    set forward_from [expr {$forward_offset - $hold_slack(forward)}]
    set forward_to [expr {$setup_slack(forward) eq "" ? "" : $forward_offset + $setup_slack(forward)}]
    set return_from [expr {$setup_slack(return) eq "" ? "" : $return_offset - $setup_slack(return)}]
    set return_to [expr {$return_offset + $hold_slack(return)}]
    puts $report "  forward paths, u_spine$number forward group to the port registers: $path_text(forward)"
    puts $report "  return paths, the slice's output registers to the u_spine$number return group: $path_text(return)"
    judge_window "forward offset O_f, forward spine less port registers" $forward_offset $forward_from $forward_to
    judge_window "return offset O_r, return spine less port registers" $return_offset $return_from $return_to
    aim "forward spine after the port registers" $forward_offset $spine_offset_aim
    aim "return spine ahead of the port registers" [expr {-$return_offset}] $spine_offset_aim
    judge_max "port register spread" $port_spread $group_spread_limit
    judge_max "forward spine spread" $forward_spread $group_spread_limit
    judge_max "return spine spread" $return_spread $group_spread_limit
    judge_max "window of forward spine and port registers" \
        [expr {max($forward_high, $port_high) - min($forward_low, $port_low)}] $window_limit
    judge_max "window of return spine and port registers" \
        [expr {max($return_high, $port_high) - min($return_low, $port_low)}] $window_limit

    # targets of the requirements
    set slice_low [expr {min($register_low, $sram_low)}]
    set slice_high [expr {max($register_high, $sram_high)}]
    judge_max "skew in the slice, registers and SRAM pins" [expr {$slice_high - $slice_low}] $slice_skew_limit
    judge_max "insertion from the clock port, latest sink" $slice_high $insertion_limit
    puts $report ""
    lappend slice_rows [format "  %-10s %9.1f %10.1f %8.1f %18s %8.1f %18s" $slice $pin_arrival [expr {$register_mean - $pin_arrival}] \
        $forward_offset "[bound $forward_from] to [bound $forward_to]" $return_offset "[bound $return_from] to [bound $return_to]"]
}

# the earliest and the latest of the pins, with their groups
proc extremes {pins} {
    global sink_group
    set low ""
    set high ""
    foreach pin $pins {
        set time [arrival $pin]
        if {$low eq "" || $time < [lindex $low 0]} {
            set low [list $time $pin]
        }
        if {$high eq "" || $time > [lindex $high 0]} {
            set high [list $time $pin]
        }
    }
    set lines {}
    foreach {word found} [list earliest $low latest $high] {
        lassign $found time pin
        set name [get_full_name $pin]
        lappend lines [format "%-8s %.1f ps at %s (%s)" $word $time $name [dict get $sink_group $name]]
    }
    return $lines
}

# BOTH LEVELS
lassign $top_figures count low mean high spread
lassign [arrivals $all_sinks] all_count all_low all_mean all_high all_spread
puts $report "Both levels at $flat_corner"
puts $report [format "  %-30s %6s %8s %8s %8s %8s" group count min mean max spread]
puts $report [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" "top registers" $count $low $mean $high $spread]
puts $report [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" "every register and SRAM pin" $all_count $all_low $all_mean $all_high $all_spread]
puts $report ""
puts $report "  Across both levels, registers and SRAM clock pins:"
foreach line [extremes $all_sinks] {
    puts $report "    $line"
}
puts $report "  The top's own registers:"
foreach line [extremes [dict get $registers top]] {
    puts $report "    $line"
}
puts $report ""
set budget_scope "both levels"
judge_max "skew across both levels" $all_spread $design_skew_limit
judge_max "insertion from the clock port, latest sink" $all_high $insertion_limit
puts $report ""
puts $report "  Clock pin arrival, register insertion from it, and the forward and return offsets from the"
puts $report "  port registers with their windows, by instance:"
puts $report [format "  %-10s %8s %10s %8s %18s %8s %18s" instance "clock pin" insertion O_f "window" O_r "window"]
puts $report [join $slice_rows \n]
puts $report ""

# SUMMARY
# The report is written whole either way; a missed budget stops the run.
set line "clock budgets $flat_corner: $met met, $missed missed"
puts $report $line
close $report
puts $line
if {$missed} {
    puts "ERROR: clock budgets $flat_corner: $missed missed: [join [lrange $missed_names 0 4] {; }][expr {$missed > 5 ? {; ...} : {}}]"
    exit 3
}
