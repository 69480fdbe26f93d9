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

# SLICE PORT REGISTERS
# slice_pin_arrival NUMBER CORNER    clock arrival at the slice's clock pin
# pin_slew PIN CORNER                rising edge rate at a pin, midway early and late
# slice_insertion CORNER SLEW        the slice's register insertion from its pin at that edge rate
# port_registers NUMBER CORNER       mean arrival at the slice's registers, pin and insertion
proc slice_pin_arrival {number corner} {
    pin_arrival [get_pins u_slice$number/clk] $corner
}

proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "pin_slew: no rising edge rate at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The table (flow/slice/insertion.tcl) holds lines of CORNER SLEW "registers mean" PS; between
# its edge rates the insertion is interpolated, and outside them it stops.
proc slice_insertion {corner slew} {
    if {![info exists ::slice_insertion_rows($corner)]} {
        set channel [open $::slice_insertion_table]
        while {[gets $channel line] >= 0} {
            if {[regexp {^(\w+) ([0-9.]+) registers mean ([0-9.]+)} $line -> found at mean]} {
                lappend ::slice_insertion_rows($found) [list $at $mean]
            }
        }
        close $channel
        if {![info exists ::slice_insertion_rows($corner)]} {
            error "$::slice_insertion_table gives no $corner insertion"
        }
    }
    set rows [lsort -real -index 0 $::slice_insertion_rows($corner)]
    lassign [lindex $rows 0] low_slew low_mean
    if {$slew <= $low_slew || [llength $rows] == 1} {
        if {$slew < $low_slew} {
            error "slice_insertion: edge rate $slew ps below the table's $low_slew ps at $corner"
        }
        return $low_mean
    }
    foreach row [lrange $rows 1 end] {
        lassign $row high_slew high_mean
        if {$slew <= $high_slew} {
            return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
        }
        lassign $row low_slew low_mean
    }
    error "slice_insertion: edge rate $slew ps above the table's $low_slew ps at $corner"
}

proc port_registers {number corner} {
    set pin [get_pins u_slice$number/clk]
    expr {[pin_arrival $pin $corner] + [slice_insertion $corner [pin_slew $pin $corner]]}
}

# SPINE GROUP CHAINS
# gated_register_pins GATE           register clock pins behind a clock gate
# group_cost PINS TARGETS            worst miss of the pins' mean from {corner target ..}
# tune_chain CELLS PINS TARGETS      each chain cell takes the candidate of least cost
proc gated_register_pins {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[set out [$inst findITerm Y]] ne "NULL" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
    return $found
}

# worst miss over the corners of the pins' mean arrival from each corner's target
proc group_cost {pins targets} {
    set worst 0.0
    foreach {corner target} $targets {
        set mean [lindex [arrival_spread $pins $corner] 0]
        set worst [expr {max($worst, abs($mean - $target))}]
    }
    return $worst
}

# Each cell of the chain in turn takes the candidate with the least cost, twice over for a chain.
# The first cell drives the chain's loads; where those are register clock pins it takes a buffer
# only (drivers), since in top-07 a delay cell there left 68.8 ps of clock-pin slew at the typical
# corner on three of spine 3's free registers, against the kit's 60.
proc tune_chain {cells pins targets {drivers {}}} {
    set best_cost [group_cost $pins $targets]
    set rounds [expr {[llength $cells] > 1 ? 2 : 1}]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach cell $cells {
            set kept [[$cell getMaster] getName]
            set candidates $::spine_delay_cells
            if {$cell eq [lindex $cells 0] && [llength $drivers]} {
                set candidates $drivers
                if {$kept ni $drivers} {
                    set kept [lindex $drivers 0]
                    $cell swapMaster [[ord::get_db] findMaster $kept]
                    set best_cost [group_cost $pins $targets]
                }
            }
            foreach candidate $candidates {
                $cell swapMaster [[ord::get_db] findMaster $candidate]
                set cost [group_cost $pins $targets]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set kept $candidate
                }
            }
            $cell swapMaster [[ord::get_db] findMaster $kept]
        }
    }
    return $best_cost
}
