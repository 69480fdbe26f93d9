source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $build_dir/insertion
file mkdir $stage_dir
read_db $build_dir/final/$design.odb

# CLOCK AT THE PIN
# The insertion that the top balances against runs from the slice's clock pin, where the top's own
# driver beside the pin gives the edge. The slice's SDC drives its clock port through a BUFx2 whose
# delay the arrival then includes (172.2 ps at SS in slice-06, against 160.2 to 163.1 ps in place,
# run flat-03), so here the clock has no driver, only an edge rate at the pin, and the insertion is
# tabled against that edge rate for the top to read at its own pin's.
set insertion_slews {5 10 20 40 80}
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

source flow/common/clock_arrival.tcl
set registers [register_clock_pins]
set channel [open $stage_dir/clock.txt w]
puts $channel "# corner, edge rate at the clock pin (ps), mean register arrival from the pin (ps)"
foreach corner $flow_corners {
    foreach slew $insertion_slews {
        set_input_transition $slew [get_ports clk]
        lassign [arrival_spread $registers $corner] mean low high
        set line [format "%s %g registers mean %.1f min %.1f max %.1f" $corner $slew $mean $low $high]
        puts "insertion: $line"
        puts $channel $line
    }
}
close $channel
