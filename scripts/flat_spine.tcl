# The spine stack-up of each slice instance, read flat: its register groups, and the table of the
# paths between the spine groups and the slice's port registers that the flat timing writes and
# the clock report reads. Procs only; flat_error comes from scripts/flat_design.tcl.

# TABLE
# One row a path set: instance, direction (forward or return), check (setup or hold), the number
# of path ends and of start registers, the worst slack in ps, and the start and end of that path.
set flat_spine_slices {u_slice0 u_slice1 u_slice2 u_slice3}
set flat_spine_keys {mode corner top_netlist slice_netlist spef parasitics}

# {cell name clock pin} of the edge-triggered registers of both levels; clock gates and SRAMs apart
proc flat_register_clock_pins {} {
    set found [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master eq "fakeregfile_128x64"} continue
        dict set found [get_full_name $cell] $pin
    }
    return $found
}

# register clock pins of the cells of the given pins, kept only where the cell name matches
proc flat_register_pins {clock_pins pins pattern} {
    set found [dict create]
    foreach pin $pins {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pins $cell_name] && [regexp $pattern $cell_name]} {
            dict set found $cell_name [dict get $clock_pins $cell_name]
        }
    }
    return [dict values $found]
}

# The groups of one instance, as register clock pins: port (the slice's registers that its data
# inputs rd_* and wr_* reach), output (those that reach its responses rsp_*), forward (the spine
# registers that feed the data inputs), return (the spine registers that the responses reach), and
# the numbers of other registers of the top on either side.
proc flat_spine_groups {clock_pins slice} {
    regexp {(\d)$} $slice -> number
    set data_inputs [get_pins [list $slice/rd_* $slice/wr_*]]
    set responses [get_pins $slice/rsp_*]
    set port [flat_register_pins $clock_pins [get_fanout -from $data_inputs -endpoints_only -flat] "^$slice/"]
    set output [flat_register_pins $clock_pins [get_fanin -to $responses -startpoints_only -flat] "^$slice/"]
    set forward {}
    set forward_others 0
    foreach pin [get_fanin -to $data_inputs -startpoints_only -flat] {
        if {![dict exists $clock_pins [get_full_name [get_cells -of_objects $pin]]]} continue
        if {[regexp "^u_spine$number\\." [get_full_name $pin]]} {
            lappend forward $pin
        } else {
            incr forward_others
        }
    }
    set return_ends [get_fanout -from $responses -endpoints_only -flat]
    set return [flat_register_pins $clock_pins $return_ends "^u_spine$number\\."]
    set return_others [expr {[llength [flat_register_pins $clock_pins $return_ends {}]] - [llength $return]}]
    foreach {name pins} [list "port registers" $port "output registers" $output \
                             "forward spine u_spine$number" $forward "return spine u_spine$number" $return] {
        if {![llength $pins]} {
            flat_error "$slice: no $name found"
        }
    }
    return [dict create port $port output $output forward $forward return $return \
                forward_others $forward_others return_others $return_others]
}

# The worst path to each end from the start registers to the end registers, on one side (max or
# min): {ends starts slack from to}. Every path must start and end in its group.
proc flat_spine_paths {what side starts ends} {
    set start_cells [dict create]
    foreach pin $starts {
        dict set start_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set end_cells [dict create]
    foreach pin $ends {
        dict set end_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set paths [sta::find_timing_paths -path_delay $side -from $starts -to [get_cells [dict keys $end_cells]] \
                   -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        flat_error "$what: no timed path"
    }
    set worst ""
    set started [dict create]
    foreach path $paths {
        set from [get_property $path startpoint]
        set to [get_property $path endpoint]
        set from_cell [get_full_name [get_cells -of_objects $from]]
        set to_cell [get_full_name [get_cells -of_objects $to]]
        if {![dict exists $start_cells $from_cell] || ![dict exists $end_cells $to_cell]} {
            flat_error "$what: path from [get_full_name $from] to [get_full_name $to] leaves the groups"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            flat_error "$what: path to [get_full_name $to] has no slack ($slack)"
        }
        dict set started $from_cell 1
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $from] [get_full_name $to]]
        }
    }
    return [list [llength $paths] [dict size $started] {*}$worst]
}

proc flat_spine_write {file header rows} {
    set channel [open $file w]
    puts $channel "# Paths between the spine groups and the slice's port registers, from the flat timing."
    puts $channel "# forward: forward spine group to the port registers; return: the slice's output registers"
    puts $channel "# (those that reach rsp_*) to the return spine group. Worst path to each end, slack in ps,"
    puts $channel "# with the SDC's uncertainty."
    puts $channel "# timer: [dict get $header timer]"
    foreach key $::flat_spine_keys {
        puts $channel [format "%s\t%s" $key [dict get $header $key]]
    }
    puts $channel "# instance\tdirection\tcheck\tends\tstarts\tslack\tfrom\tto"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# The table, checked against the session: {instance {direction {check {ends starts slack from to}}}},
# and timer, the tool that timed it.
# Hold is needed at every corner and setup at SS; at FF setup counts where the table gives it,
# for every path set or for none.
proc flat_spine_read {file header} {
    if {![file exists $file]} {
        flat_error "FLAT_SPINE_TABLE: no file $file"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set found [dict create]
    set table [dict create]
    dict set table timer "a tool not named"
    foreach line $lines {
        if {[regexp {^# timer: (.+)$} $line -> timer]} {
            dict set table timer $timer
        }
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] == 2} {
            lassign $fields key value
            if {$key ni $::flat_spine_keys || [dict exists $found $key]} {
                flat_error "$file: line '$line' is no header it expects"
            }
            dict set found $key $value
            continue
        }
        if {[llength $fields] != 8} {
            flat_error "$file: line '$line' has [llength $fields] fields, not 8"
        }
        lassign $fields slice direction check ends starts slack from to
        if {$slice ni $::flat_spine_slices || $direction ni {forward return} || $check ni {setup hold}} {
            flat_error "$file: line '$line' names no path set"
        }
        if {[dict exists $table $slice $direction $check]} {
            flat_error "$file: $direction $check paths of $slice given twice"
        }
        if {![string is integer -strict $ends] || $ends < 1 || ![string is integer -strict $starts] || $starts < 1} {
            flat_error "$file: $direction $check paths of $slice: '$ends' ends from '$starts' registers"
        }
        if {![regexp {^[-+]?[0-9]+(\.[0-9]+)?$} $slack]} {
            flat_error "$file: $direction $check slack of $slice is '$slack', not a number"
        }
        dict set table $slice $direction $check [list $ends $starts $slack $from $to]
    }
    foreach key $::flat_spine_keys {
        if {![dict exists $found $key]} {
            flat_error "$file: no $key"
        }
        if {[dict get $found $key] ne [dict get $header $key]} {
            flat_error "$file is for $key [dict get $found $key], not [dict get $header $key]"
        }
    }
    set setups 0
    foreach slice $::flat_spine_slices {
        foreach direction {forward return} {
            if {![dict exists $table $slice $direction hold]} {
                flat_error "$file: no hold slack of the $direction paths of $slice"
            }
            if {[dict exists $table $slice $direction setup]} {
                incr setups
            } elseif {[dict get $header corner] eq "SS"} {
                flat_error "$file: no setup slack of the $direction paths of $slice"
            }
        }
    }
    if {$setups != 0 && $setups != 2 * [llength $::flat_spine_slices]} {
        flat_error "$file: setup slack for $setups of [expr {2 * [llength $::flat_spine_slices]}] path sets"
    }
    return $table
}

# the header of a table of this session
proc flat_spine_header {} {
    set timer "a tool not named"
    if {[info exists ::env(FLAT_TOOL)] && $::env(FLAT_TOOL) ne ""} {
        set timer $::env(FLAT_TOOL)
    }
    dict create timer $timer mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER) \
        top_netlist $::env(FLAT_TOP_NETLIST) slice_netlist $::env(FLAT_SLICE_NETLIST) \
        spef $::env(FLAT_SPEF) \
        parasitics $::env(FLAT_PARASITICS)
}
