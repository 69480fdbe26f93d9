source flow/vrf.cfg.tcl
# From the clock tree on, the fast corner is loaded too, for hold.
if {[info exists closing_stage]} {
    set flow_corners $closing_corners
}
if {$slice_views eq "stand-in"} {
    puts "NOTE: the slice is the provisional stand-in of $slice_lef; no figure of this run counts for sign-off"
}

# LIBRARIES
set macro_lefs [list $slice_lef]
set macro_libs {}
foreach corner $flow_corners {
    set corner_libs($corner) [list $slice_lib($corner)]
}
source flow/common/setup.tcl
set_thread_count $threads

# CHECKPOINTS
# Each stage keeps its database for the next one and a DEF for pictures and sign-off.
proc load_stage {stage} {
    read_db $::build_dir/$stage/$::design.odb
    read_sdc $::sdc_file
    source $::rc_file
    set_wire_rc -clock -layer $::clock_wire_layer
    power_layer_rc
}

# The kit gives M8 and M9 no resistance, which the drop analysis needs.
proc power_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# The slice's measured insertion from its clock pin to its registers at a corner, from its clock
# report once its tree is built, else its budget (slow corner only).
proc slice_register_insertion {corner} {
    if {[file exists $::slice_clock_report]} {
        set channel [open $::slice_clock_report]
        while {[gets $channel line] >= 0} {
            if {[regexp {^(\w+) registers mean ([0-9.]+)} $line -> found mean] && $found eq $corner} {
                close $channel
                return $mean
            }
        }
        close $channel
        error "$::slice_clock_report gives no $corner insertion"
    }
    if {$corner ne "slow"} {
        error "the slice has no clock report, and its budget is for the slow corner only"
    }
    return $::slice_clock_lead
}
