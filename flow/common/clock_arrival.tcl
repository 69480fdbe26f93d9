# PROCEDURES
# pin_arrival PIN CORNER        clk rise, midway early and late
# arrival_spread PINS CORNER    mean, min and max
# register_clock_pins           registers without macros and gates

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "pin_arrival: no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc arrival_spread {pins corner} {
    set times {}
    foreach pin $pins {
        lappend times [pin_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}
