# Times in ps, loads in fF.

# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset, so that scan_en stays free
# at the functional period and shift paths get hold repair as well.
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period 943
if {$mode eq "shift"} {
    set period 10000
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only. They sit inside the slices, so this matches only when the
# levels are read flat; the slices' own views cover every corner.
set typical_only [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# TEST MODE
if {$mode eq "func"} {
    # Functional capture: every scan mux takes its D input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan shift: the chains are timed, and every clock gate is held open by its test enable.
    set_case_analysis 1 [get_ports scan_en]
}

# SLICE SCAN CHAINS
# The slices' chains run straight from scan_in[55:16] to the slice pins and from the slice pins to
# scan_out[55:16], with no register at the top. Their setup is not checked in functional mode, for
# this reason: with scan_en held at 0 no scan input reaches a register, and the scan outputs carry
# no functional data. The equivalence check of the placed netlist against the RTL, in which scan_in
# is unread, proves it with scan_en at 0. Shift mode times these paths in full at 10 ns. The
# slice's clock insertion of about 246 ps would otherwise leave the wires across the die no time
# within the functional port budget. Hold stays checked in every mode.
if {$mode ne "shift"} {
    set slice_scan_in {}
    set slice_scan_out {}
    for {set bit 16} {$bit < 56} {incr bit} {
        lappend slice_scan_in [get_ports "scan_in\[$bit\]"]
        lappend slice_scan_out [get_ports "scan_out\[$bit\]"]
    }
    # slice chains, shifted in shift mode only
    set_false_path -setup -from $slice_scan_in
    # slice chains, observed in shift mode only
    set_false_path -setup -to $slice_scan_out
}

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port gets 60% of the period outside the block, counted from the mean clock arrival at the
# port registers. This is stricter than the interface figures of the requirements (request 380 ps,
# write-back 470 ps, read data 425 ps), which it therefore meets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_share [expr {0.60 * $period}]

# scan_en changes only between modes, and its budget belongs to shift mode (10 ns). The flow times
# it at the functional period only so that hold repair sees the shift paths, so there it gets no
# outside share and its 8,800 loads can be reached within one functional cycle.
set budgeted $inputs
if {$mode eq ""} {
    set budgeted [all_inputs -no_clocks]
    set budgeted [lsearch -all -inline -not -exact $budgeted [get_ports scan_en]]
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $outside_share $budgeted
# The specification gives every input at least 2% of the period outside the block (its least
# outside delay), so hold at the input registers counts from there.
set outside_least [expr {0.02 * $period}]
set_input_delay {*}$outside -min $outside_least $budgeted
if {$mode eq ""} {
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $outside_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
