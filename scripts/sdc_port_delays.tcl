# usage: tclsh sdc_port_delays.tcl SDC MODE
# Prints a tab-separated line for each clock and each port delay that the SDC sets in the mode:
#   clock NAME PERIOD
#   delay input|output min|max VALUE clock|mean|pin FILE LINE PORTS

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh sdc_port_delays.tcl SDC MODE"
    exit 2
}
lassign $argv sdc_file mode
set ::SIGNOFF_MODE $mode

# OBJECTS
proc get_ports {args} { list ports [lindex $args end] }
proc get_clocks {args} { list clocks [lindex $args end] }
proc get_lib_cells {args} { list lib_cells [lindex $args end] }
proc all_inputs {args} { list ports [expr {"-no_clocks" in $args ? "all inputs but clocks" : "all inputs"}] }
proc all_outputs {args} { list ports "all outputs" }

# ENVIRONMENT
# Neither changes a port's budget.
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load \
                     set_input_transition set_max_transition set_max_fanout set_propagated_clock} {
    proc $command {args} {}
}

proc create_clock {args} {
    set name ""
    set period ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name { set name [lindex $args [incr index]] }
            -period { set period [lindex $args [incr index]] }
            -waveform { incr index }
            -add {}
        }
    }
    if {$name eq "" || $period eq ""} {
        error "create_clock without -name or -period: $args"
    }
    puts [join [list clock $name $period] \t]
}

# PORT DELAYS
# The helper's reference pin is the register nearest the mean clock arrival.
proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean_arrival }
proc mean_clock_arrival {args} { error "mean_clock_arrival gives a number only on a built tree" }

rename ::source ::tcl_source
proc source {file} {
    if {[string match */signoff/sdc.tcl $file]} return
    uplevel 1 [list ::tcl_source $file]
}

proc port_delay {direction arguments frame} {
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : "-"}]
    set sides {}
    set reference clock
    set value ""
    set objects ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string is double -strict $word] && $value eq ""} {
            set value $word
            continue
        }
        switch -- $word {
            -clock { incr index }
            -reference_pin {
                set pin [lindex $arguments [incr index]]
                set reference [expr {$pin eq "mean_arrival" ? "mean" : "pin"}]
            }
            -max - -min { lappend sides [string range $word 1 end] }
            -clock_fall - -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {}
            default {
                if {[string match -* $word]} {
                    error "line $line: set_${direction}_delay option $word is not read here"
                }
                if {[lindex $word 0] ne "ports"} {
                    error "line $line: set_${direction}_delay on $word, not on ports"
                }
                set objects [lindex $word 1]
            }
        }
    }
    if {$value eq "" || $objects eq ""} {
        error "line $line: set_${direction}_delay without a value or ports"
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    foreach side $sides {
        puts [join [list delay $direction $side $value $reference $file $line $objects] \t]
    }
}

proc set_input_delay {args} { port_delay input $args [info frame -1] }
proc set_output_delay {args} { port_delay output $args [info frame -1] }

# RUN
# Any other command that the SDC calls stops the run, so that no delay goes unread.
if {[catch {::tcl_source $sdc_file} message]} {
    puts stderr "sdc_port_delays: $sdc_file, mode $mode: $message"
    exit 1
}
