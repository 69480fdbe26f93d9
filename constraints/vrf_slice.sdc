# Times in ps, loads in fF.

# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 943
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so its arcs carry 10% either way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST MODE
# Functional mode holds the scan muxes on their data inputs and leaves the clock gates to their enables.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds the scan muxes on the chains and every clock gate open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ENVIRONMENT
# Timing views are written without a driver on the clock port, which would count into every arc.
set inputs [all_inputs -no_clocks]
if {[info exists ::timing_views] && $::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Both sides of every slice port are registers of the top's spine beside the pin field, so each
# side gets a little under half the period and the uncertainty stays in the middle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.45 * $period}]
set output_max [expr {0.45 * $period}]

# read request, from the forward spine register
set read_request [get_ports {rd_valid rd_row[*] rd_swizzle[*] rd_bank_layout}]
set_input_delay {*}$outside -max $input_max $read_request
set_input_delay {*}$outside -min 18 $read_request

# write, from the forward spine register
set write [get_ports {wr_valid wr_row[*] wr_data[*] wr_mask[*]}]
set_input_delay {*}$outside -max $input_max $write
set_input_delay {*}$outside -min 18 $write

# control, from copies of the top's reset and configuration registers
set control [get_ports {rst_n cg_enable}]
set_input_delay {*}$outside -max $input_max $control
set_input_delay {*}$outside -min 18 $control

# read response, to the spine return register
set response [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max $output_max $response
set_output_delay {*}$outside -min 9 $response

# scan, from and to the top's scan ports through its own chain registers
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 18 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 9 [get_ports {scan_out[*]}]
