set folder [lindex $argv 0]
if {$folder eq ""} {
    puts stderr "usage: tclsh scripts/top_standin_abstract.tcl OUTPUT_FOLDER"
    exit 1
}
file mkdir $folder

# OUTLINE
# The slice as planned, with rough arcs, serves the top's floorplan until the slice's own abstract
# is built, and never sign-off.
set width 112.32
set height 97.2

# PORTS
# name, direction, width; the order is the order along the pin field, west to east
set ports {
    {rd_valid input 1} {rd_row input 7} {rd_swizzle input 24} {rd_bank_layout input 1}
    {wr_valid input 1} {wr_row input 7} {wr_mask input 32}
    {cg_enable input 1} {rst_n input 1} {scan_en input 1} {scan_in input 10} {scan_out output 10}
    {rsp_valid output 1}
    {wr_data input 512} {rsp_data output 512}
    {clk input 1}
}

proc bits {name size} {
    if {$size == 1} { return [list $name] }
    set names {}
    for {set i 0} {$i < $size} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# Pin order: control first, data bits of the two buses interleaved, the clock in the middle of the field
set control {}
set data {}
foreach port $ports {
    lassign $port name direction size
    if {$name in {wr_data rsp_data clk}} continue
    foreach bit [bits $name $size] { lappend control [list $bit $direction] }
}
for {set i 0} {$i < 512} {incr i} {
    lappend data [list "wr_data\[$i\]" input] [list "rsp_data\[$i\]" output]
}
set half [expr {[llength $data] / 2}]
set order [concat [lrange $data 0 $half-1] $control [list {clk input}] [lrange $data $half end]]

# PIN FIELD
# Slots on every second M3 and M5 track, from 4.032 um (a multiple of both pitches' common step of 0.144)
set field_start 4.032
set slots {}
for {set i 0} {$field_start + 0.009 + 0.072 * $i < 54.0} {incr i} {
    lappend slots [list [expr {$field_start + 0.009 + 0.072 * $i}] M3]
}
for {set i 0} {$field_start + 0.012 + 0.096 * $i < 54.0} {incr i} {
    lappend slots [list [expr {$field_start + 0.012 + 0.096 * $i}] M5]
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $order]} {
    puts stderr "pin field too short: [llength $slots] slots for [llength $order] pins"
    exit 1
}
set field_end [lindex $slots [llength $order]-1 0]
set pin_depth 0.6
set widths {M3 0.018 M5 0.024}

# LEF
set lef [open [file join $folder vrf_slice_standin.lef] w]
puts $lef "# PROVISIONAL STAND-IN of vrf_slice, for floorplanning the top only; never for sign-off"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO vrf_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN vrf_slice 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach entry $order slot [lrange $slots 0 [llength $order]-1] {
    lassign $entry name direction
    lassign $slot x layer
    set w [dict get $widths $layer]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
    puts $lef "    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.4f 0 %.4f %.3f ;" [expr {$x - $w / 2}] [expr {$x + $w / 2}] $pin_depth]
    puts $lef "    END\n  END $name"
}

# Supply straps on M6 as in the slice grid, kept 2 um clear of the pin edge
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 2.673 VSS GROUND 3.057} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + $strap_width < $height - 1.0} {set y [expr {$y + $strap_pitch}]} {
        puts $lef [format "        RECT 0 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
    }
    puts $lef "    END\n  END $net"
}

# The slice routes to M6, so M1 to M6 are closed except for a strip along the pin field
set open_y 1.2
set open_x0 [expr {$field_start - 0.5}]
set open_x1 [expr {$field_end + 0.5}]
puts $lef "  OBS"
foreach layer {M1 M2} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
foreach layer {M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0 $open_y $width $height ;"
    puts $lef "      RECT 0 0 $open_x0 $open_y ;"
    puts $lef "      RECT $open_x1 0 $width $open_y ;"
}
puts $lef "  END\nEND vrf_slice\n\nEND LIBRARY"
close $lef

# LIBERTY
# Rough figures at SS: slice insertion about 200 ps, so inputs show a negative setup and a long hold,
# and outputs a clock-to-output that includes the insertion. Other corners are scaled.
set corners {
    slow    {scale 1.00 voltage 0.63 temperature 100}
    typical {scale 0.62 voltage 0.70 temperature 25}
    fast    {scale 0.45 voltage 0.77 temperature 0}
}
foreach {corner figures} $corners {
    set k [dict get $figures scale]
    set setup [expr {round(-150 * $k)}]
    set hold [expr {round(180 * $k)}]
    set out_fast [expr {round(280 * $k)}]
    set out_slow [expr {round(330 * $k)}]
    set slew_fast [expr {round(20 * $k)}]
    set slew_slow [expr {round(60 * $k)}]

    set lib [open [file join $folder vrf_slice_standin_$corner.lib] w]
    puts $lib "/* PROVISIONAL STAND-IN of vrf_slice at $corner, for floorplanning the top only; never for sign-off */"
    puts $lib "library (vrf_slice_standin_$corner) \{"
    puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
    puts $lib "  capacitive_load_unit (1,ff);\n  leakage_power_unit : \"1pW\";\n  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  nom_process : 1;\n  nom_voltage : [dict get $figures voltage];\n  nom_temperature : [dict get $figures temperature];"
    puts $lib "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;"
    puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
    puts $lib "  slew_derate_from_library : 1;\n  default_max_transition : 320;"
    puts $lib "  operating_conditions (standin_$corner) {\n    process : 1;\n    voltage : [dict get $figures voltage];\n    temperature : [dict get $figures temperature];\n  }"
    puts $lib "  default_operating_conditions : standin_$corner;"
    puts $lib "  lu_table_template (delay_2x2) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1 (\"10, 100\");\n    index_2 (\"1, 20\");\n  }"
    puts $lib "  lu_table_template (check_2x2) {\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n    index_1 (\"10, 100\");\n    index_2 (\"10, 100\");\n  }"
    foreach port $ports {
        lassign $port name direction size
        if {$size > 1} {
            puts $lib "  type (${name}_bus) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $size;\n    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
        }
    }
    puts $lib "  cell (vrf_slice) \{\n    area : [expr {$width * $height}];\n    is_macro_cell : true;\n    dont_touch : true;\n    dont_use : true;"
    puts $lib "    pin (clk) {\n      direction : input;\n      clock : true;\n      capacitance : 2.0;\n    }"
    foreach port $ports {
        lassign $port name direction size
        if {$name eq "clk"} continue
        if {$size > 1} {
            puts $lib "    bus ($name) \{\n      bus_type : ${name}_bus;"
        } else {
            puts $lib "    pin ($name) \{"
        }
        puts $lib "      direction : $direction;"
        if {$direction eq "input"} {
            puts $lib "      capacitance : 0.8;"
            foreach {type value} [list setup_rising $setup hold_rising $hold] {
                puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $type;"
                foreach table {rise_constraint fall_constraint} {
                    puts $lib "        $table (check_2x2) {\n          values (\"$value, $value\", \"$value, $value\");\n        }"
                }
                puts $lib "      \}"
            }
        } else {
            puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
            foreach table {cell_rise cell_fall} {
                puts $lib "        $table (delay_2x2) {\n          values (\"$out_fast, $out_slow\", \"$out_fast, $out_slow\");\n        }"
            }
            foreach table {rise_transition fall_transition} {
                puts $lib "        $table (delay_2x2) {\n          values (\"$slew_fast, $slew_slow\", \"$slew_fast, $slew_slow\");\n        }"
            }
            puts $lib "      \}"
        }
        puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
}

puts "stand-in abstract in $folder: [llength $order] pins, field [format %.2f $field_start] to [format %.2f $field_end] um"
