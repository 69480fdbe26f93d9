# PROCEDURES
# pin_arrival and arrival_spread     flow/common/clock_arrival.tcl
# clock_groups                       dict of group name to register clock pins
# sampled PINS STEP                  every STEP-th pin

source flow/common/clock_arrival.tcl

proc sampled {pins step} {
    set kept {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lappend kept [lindex $pins $i]
    }
    return $kept
}

# Forward spine registers drive a slice's inputs, return spine registers take its outputs, and the
# column holds every other register of the top.
proc clock_groups {} {
    set groups [dict create column {}]
    foreach number {0 1 2 3} {
        dict set groups forward$number {}
        dict set groups return$number {}
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master eq "vrf_slice"} {
            continue
        }
        set name [get_full_name $cell]
        if {[regexp {^u_spine(\d)\.return_} $name -> number]} {
            dict lappend groups return$number $pin
        } elseif {[regexp {^u_spine(\d)\.} $name -> number]} {
            dict lappend groups forward$number $pin
        } else {
            dict lappend groups column $pin
        }
    }
    return $groups
}
