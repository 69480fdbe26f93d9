# ENVIRONMENT
# Those of scripts/flat_design.tcl, and
# FLAT_REPORT            report written, one corner
# FLAT_PARASITICS        how each level's parasitics were made, for the report header
# FLAT_SLICE_INSERTION   the slice's register insertion budget from its clock pin at SS, ps

source scripts/flat_design.tcl

# BUDGETS
# The slice's register insertion is a ceiling. The plan gives the spine offsets as targets without
# a tolerance, so they are held here to half the spread allowed for the same group.
set insertion_budget $::env(FLAT_SLICE_INSERTION)
set register_spread_limit 25.0
set sram_lead 25.0
set sram_lead_tolerance 12.0
set spine_offset 15.0
set spine_offset_tolerance 10.0
set group_spread_limit 20.0
set window_limit 50.0
set slice_skew_limit 80.0
set design_skew_limit 100.0
set insertion_limit 595.0
set met 0
set missed 0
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
    }
    puts $report [format "  %-52s %8.1f ps   %s (target %.0f, within %.1f)" $name $value $verdict $target $within]
}
proc judge_max {name value limit} {
    global met missed report
    if {$value <= $limit + 1e-9} {
        set verdict met
        incr met
    } else {
        set verdict MISSED
        incr missed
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

# REGISTERS
# Edge-triggered registers of each level by their clock pins; clock gates and SRAMs apart.
set clock_pin [dict create]
set registers [dict create top {}]
foreach slice $flat_slices {
    dict set registers $slice {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master eq "fakeregfile_128x64"} continue
    set cell_name [get_full_name $cell]
    dict set clock_pin $cell_name $pin
    if {![regexp {^(u_slice\d)/} $cell_name -> level]} {
        set level top
    }
    dict lappend registers $level $pin
}

# register clock pins of the cells of the given data pins, kept only where the cell name matches
proc register_pins {data_pins pattern} {
    set found [dict create]
    foreach pin $data_pins {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::clock_pin $cell_name] && [regexp $pattern $cell_name]} {
            dict set found $cell_name [dict get $::clock_pin $cell_name]
        }
    }
    return [dict values $found]
}

set all_sinks [dict get $registers top]
set top_figures [arrivals [dict get $registers top]]
set slice_rows {}

# INSTANCES
foreach slice $flat_slices {
    regexp {(\d)$} $slice -> number

    # groups
    set slice_registers [dict get $registers $slice]
    set sram_pins {}
    foreach macro [get_cells -quiet -filter "ref_name == fakeregfile_128x64" $slice/*] {
        lappend sram_pins {*}[get_pins [get_full_name $macro]/rclk] {*}[get_pins [get_full_name $macro]/wclk]
    }
    set data_inputs [get_pins [list $slice/rd_* $slice/wr_*]]
    set responses [get_pins $slice/rsp_*]
    set port_pins [register_pins [get_fanout -from $data_inputs -endpoints_only -flat] "^$slice/"]
    set forward_pins {}
    set forward_others 0
    foreach pin [get_fanin -to $data_inputs -startpoints_only -flat] {
        if {![dict exists $clock_pin [get_full_name [get_cells -of_objects $pin]]]} continue
        if {[regexp "^u_spine$number\\." [get_full_name $pin]]} {
            lappend forward_pins $pin
        } else {
            incr forward_others
        }
    }
    set return_ends [get_fanout -from $responses -endpoints_only -flat]
    set return_pins [register_pins $return_ends "^u_spine$number\\."]
    set return_others [expr {[llength [register_pins $return_ends {}]] - [llength $return_pins]}]
    set groups [list "slice registers" $slice_registers "SRAM clock pins" $sram_pins \
                    "slice port registers" $port_pins "forward spine u_spine$number" $forward_pins \
                    "return spine u_spine$number" $return_pins]
    foreach {group pins} $groups {
        if {![llength $pins]} {
            close $report
            flat_error "$slice: no $group found"
        }
    }
    lappend all_sinks {*}$slice_registers {*}$sram_pins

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

    # spine and port registers, every corner
    judge "forward spine after the port registers" [expr {$forward_mean - $port_mean}] $spine_offset $spine_offset_tolerance
    judge "return spine ahead of the port registers" [expr {$port_mean - $return_mean}] $spine_offset $spine_offset_tolerance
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
    lappend slice_rows [format "  %-10s %9.1f %10.1f %10.1f %10.1f" $slice $pin_arrival [expr {$register_mean - $pin_arrival}] \
        [expr {$forward_mean - $port_mean}] [expr {$port_mean - $return_mean}]]
}

# BOTH LEVELS
lassign $top_figures count low mean high spread
lassign [arrivals $all_sinks] all_count all_low all_mean all_high all_spread
puts $report "Both levels at $flat_corner"
puts $report [format "  %-30s %6s %8s %8s %8s %8s" group count min mean max spread]
puts $report [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" "top registers" $count $low $mean $high $spread]
puts $report [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" "every register and SRAM pin" $all_count $all_low $all_mean $all_high $all_spread]
puts $report ""
judge_max "skew across both levels" $all_spread $design_skew_limit
judge_max "insertion from the clock port, latest sink" $all_high $insertion_limit
puts $report ""
puts $report "  Clock pin arrival, register insertion from it, forward spine after and return spine ahead"
puts $report "  of the port registers, by instance:"
puts $report [format "  %-10s %8s %10s %10s %10s" instance "clock pin" insertion forward return]
puts $report [join $slice_rows \n]
puts $report ""

# SUMMARY
set line "clock budgets $flat_corner: $met met, $missed missed"
puts $report $line
close $report
puts $line
