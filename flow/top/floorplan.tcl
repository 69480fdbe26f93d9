source flow/top/setup.tcl

# NETLIST
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_file
set block [ord::get_db_block]

# SLICE OUTLINE AND PIN FIELD
set slice_master [[ord::get_db] findMaster vrf_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set field_x0 $slice_width
set field_x1 0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set field_x0 [expr {min($field_x0, [microns [$box xMin]])}]
            set field_x1 [expr {max($field_x1, [microns [$box xMax]])}]
        }
    }
}
puts [format "slice %.3f x %.3f um, pin field %.3f to %.3f um" $slice_width $slice_height $field_x0 $field_x1]

# SPINE HEIGHT
# Rounded up so that the core is a whole number of rows.
set spine_height [expr {$spine_wires / ($spine_tracks_per_um * $spine_track_use)}]
set core_height [snap_up [expr {2 * $slice_height + $spine_height}] $row_height]
set spine_height [expr {$core_height - 2 * $slice_height}]

# DIE
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [microns [$found getWidth]]
    }
}
set west_x [snap_up [expr {$core_margin + $column_width}] $macro_step]
set east_x [snap_up [expr {$west_x + $slice_width + $channel_width}] $macro_step]
set core_x1 [expr {$core_margin + [snap_up [expr {$east_x + $slice_width - $core_margin}] $site_width]}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set south_y $core_margin
set spine_y0 [expr {$south_y + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set north_y $spine_y1
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_x1 [expr {$die_height - $core_margin}]]
source $tracks_file
puts [format "die %.3f x %.3f um, west column %.3f um, channel %.3f um, spine %.3f um (%.3f to %.3f)" \
    $die_width $die_height [expr {$west_x - $core_margin}] [expr {$east_x - $west_x - $slice_width}] \
    $spine_height $spine_y0 $spine_y1]

# SLICES
# North slices upright and south slices mirrored, so that every pin field faces the spine.
# Slice s sits in a column (west or east) and a row (north or south) by its number.
set slice_places {
    0 {west north R0}
    1 {west south MX}
    2 {east north R0}
    3 {east south MX}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vrf_slice"} continue
    if {![regexp {^u_slice(\d)$} [$inst getName] -> number]} {
        error "slice instance [$inst getName] has no place in the floorplan"
    }
    lassign [dict get $slice_places $number] column row orientation
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# NOTCH
# The texture unit's return port reaches into the middle of the east edge. The notch spans the
# spine band and runs from the die's east edge to a little east of the east pair's pin fields, so
# the spine ends there and those fields lie beside it. Nothing is placed or routed inside.
set notch_x0 [expr {$core_margin + [snap_up [expr {$east_x + $field_x1 + $notch_pin_clearance - $core_margin}] $site_width]}]
set notch [list $notch_x0 $spine_y0 $die_width $spine_y1]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [dbu $notch_x0] [dbu $spine_y0] [dbu $die_width] [dbu $spine_y1]
}

# Rows that reach into the notch are cut short at its west edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $spine_y0 || [microns [$box yMin]] >= $spine_y1} continue
    if {[microns [$box xMax]] <= $notch_x0} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set row_site [$row getSite]
    set spacing [$row getSpacing]
    set sites [expr {int(round(($notch_x0 - [microns [lindex $origin 0]]) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}
puts [format "notch %.3f %.3f to %.3f %.3f um, %.3f deep, %.3f high" $notch_x0 $spine_y0 $die_width $spine_y1 \
    [expr {$die_width - $notch_x0}] $spine_height]

# TOP PINS
# On the west edge, north to south: slice 0, slice 2, the control pins with the clock on the
# spine's centre line, slice 3, slice 1. A slice's group holds its write data, read data and mask
# bits, halfword by halfword, and its scan ports.
proc bits {port from count} {
    set names {}
    for {set i $from} {$i < $from + $count} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}

proc slice_pins {slice} {
    set names {}
    for {set local 0} {$local < 4} {incr local} {
        set thread [expr {4 * $slice + $local}]
        for {set halfword 0} {$halfword < 8} {incr halfword} {
            set first [expr {128 * $thread + 16 * $halfword}]
            foreach write [bits wb_data $first 16] read [bits rsp_data $first 16] {
                lappend names $write $read
            }
            lappend names "wb_mask\[[expr {8 * $thread + $halfword}]\]"
        }
    }
    set first [expr {16 + 10 * $slice}]
    foreach scan_in [bits scan_in $first 10] scan_out [bits scan_out $first 10] {
        lappend names $scan_in $scan_out
    }
    return $names
}

set control_north [concat req_valid req_ready req_config [bits req_warp 0 2] [bits req_reg 0 5] \
    [bits req_swizzle 0 24] req_bank_layout rst_n scan_en]
set control_south [concat wb_valid wb_ready [bits wb_warp 0 2] [bits wb_reg 0 5] wb_error \
    rsp_valid rsp_error]
foreach scan_in [bits scan_in 0 16] scan_out [bits scan_out 0 16] {
    lappend control_south $scan_in $scan_out
}
set pin_order [concat [slice_pins 0] [slice_pins 2] $control_north clk $control_south [slice_pins 3] [slice_pins 1]]
set clock_index [lsearch -exact $pin_order clk]

set port_count [llength [$block getBTerms]]
if {[llength $pin_order] != $port_count || [llength [lsort -unique $pin_order]] != $port_count} {
    error "pin order lists [llength $pin_order] names for $port_count ports"
}

# Slots on every second track of each pin layer, from north to south
set slots {}
foreach layer $pin_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set step [expr {$pin_track_step * [microns [lindex [$grid getGridPatternY 0] 2]]}]
    set first [microns [lindex [$grid getGridPatternY 0] 0]]
    set count [lindex [$grid getGridPatternY 0] 1]
    set width [microns [$tech_layer getWidth]]
    for {set y $first} {$y < $die_height - $core_margin} {set y [expr {$y + $step}]} {
        if {$y > $core_margin} {
            lappend slots [list $y $layer $width]
        }
    }
}
set slots [lsort -real -decreasing -index 0 $slots]

# The clock takes the slot nearest the spine's centre line; the others follow in order.
set centre [expr {($spine_y0 + $spine_y1) / 2}]
set nearest 0
for {set i 0} {$i < [llength $slots]} {incr i} {
    if {abs([lindex $slots $i 0] - $centre) < abs([lindex $slots $nearest 0] - $centre)} {
        set nearest $i
    }
}
set first_slot [expr {$nearest - $clock_index}]
if {$first_slot < 0 || $first_slot + [llength $pin_order] > [llength $slots]} {
    error "the west edge has [llength $slots] pin places for [llength $pin_order] pins"
}
foreach name $pin_order slot [lrange $slots $first_slot [expr {$first_slot + [llength $pin_order] - 1}]] {
    lassign $slot y layer width
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $width]
    set pin_y($name) $y
}
set span_north [lindex $slots $first_slot 0]
set span_south [lindex $slots [expr {$first_slot + [llength $pin_order] - 1}] 0]
puts [format "%d pins from %.3f to %.3f um, %.1f per um, clock at %.3f" [llength $pin_order] \
    $span_north $span_south [expr {[llength $pin_order] / ($span_north - $span_south)}] [lindex $slots $nearest 0]]

# SCAN FLOPS
# Swapped ahead of the regions, since the swap makes each flop anew.
source flow/common/scan_swap.tcl

# REGIONS
# Each slice's spine stage stays in the spine beside that slice's pin field. Each slice's input
# and output registers stay in the west column beside that slice's pins, and the rest of the
# request pipeline, the scoreboard and the configuration decoder in the column as well. A cell
# joins the first region whose name prefix it matches.
proc make_region {name box prefixes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set plain [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $plain]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "region $name holds no cell"
    }
    puts [format "region %s: %d cells in %.3f %.3f to %.3f %.3f" $name $count $x0 $y0 $x1 $y1]
}

foreach {number place} $slice_places {
    lassign $place column row orientation
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set x0 [expr {max($x + $field_x0 - $stage_region_overhang, $west_x + $stage_region_clearance)}]
    set x1 [expr {min($x + $field_x1 + $stage_region_overhang, $notch_x0)}]
    if {$row eq "north"} {
        set box [list $x0 [expr {$spine_y1 - $stage_region_depth}] $x1 $spine_y1]
    } else {
        set box [list $x0 $spine_y0 $x1 [expr {$spine_y0 + $stage_region_depth}]]
    }
    make_region spine_stage$number $box [list u_spine$number.]
}

# The column is cut into bands that do not overlap: the control band around the clock pin, and a
# band for each slice's pin group, split halfway between neighbouring groups.
proc pin_span {names} {
    set ys [lmap name $names { set ::pin_y($name) }]
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}
set clock_y $pin_y(clk)
set control_y0 [expr {$clock_y - $control_band / 2}]
set control_y1 [expr {$clock_y + $control_band / 2}]
lassign [pin_span [slice_pins 0]] slice0_y0 slice0_y1
lassign [pin_span [slice_pins 1]] slice1_y0 slice1_y1
lassign [pin_span [slice_pins 2]] slice2_y0 slice2_y1
lassign [pin_span [slice_pins 3]] slice3_y0 slice3_y1
set column_top [expr {$die_height - $core_margin}]
set bands [list \
    0 $column_top [expr {($slice0_y0 + $slice2_y1) / 2}] \
    2 [expr {($slice0_y0 + $slice2_y1) / 2}] $control_y1 \
    3 $control_y0 [expr {($slice3_y0 + $slice1_y1) / 2}] \
    1 [expr {($slice3_y0 + $slice1_y1) / 2}] $core_margin]
foreach {number top bottom} $bands {
    make_region west_slice$number [list $core_margin $bottom $west_x $top] \
        [list "u_request_pipe.gen_write_input\[$number\]." "u_request_pipe.gen_output\[$number\]."]
}
# Every reset copy samples rst_n within the port budget, so all of them stay beside the pin; their
# outputs have a whole cycle to reach the spine and the slices.
make_region west_control [list $core_margin $control_y0 $west_x $control_y1] \
    {u_request_pipe. u_config_decoder. u_reset_}

# The gates between a slice's data pins and its input and output registers join that slice's
# band too, so that the registers sit beside their pins with their whole port paths.
proc join_port_cone {group net direction depth} {
    if {$depth == 0 || $net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        $group addInst $inst
        foreach other [$inst getITerms] {
            if {[$other getSigType] ne "SIGNAL"} continue
            if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
                join_port_cone $group [$other getNet] $direction [expr {$depth - 1}]
            }
        }
    }
}

# The gates that feed a register's D input in a region (reset and zeroing gates) join it too, so
# that the long wire between the column and the spine runs between regions and not through
# loose gates.
proc join_register_inputs {group depth} {
    foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set data [$inst findITerm D]
        if {$data ne "NULL"} {
            join_port_cone $group [$data getNet] out $depth
        }
    }
}

foreach number {0 1 2 3} {
    join_register_inputs [$block findGroup spine_stage$number] 2
    join_register_inputs [$block findGroup west_slice$number] 2
}

foreach number {0 1 2 3} {
    set group [$block findGroup west_slice$number]
    set before [llength [$group getInsts]]
    foreach name [slice_pins $number] {
        if {![regexp {^(wb_data|wb_mask|rsp_data)} $name]} continue
        set bterm [$block findBTerm $name]
        join_port_cone $group [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] 4
    }
    puts "region west_slice$number: [expr {[llength [$group getInsts]] - $before}] gates on port paths"
}

# CROSSING STRIP
# It stops short of the slices' corners, whose rows end in fixed end caps within the taps' halo.
set strip_inset 3.0
create_blockage -region [list [expr {$west_x - $crossing_strip_width / 2}] [expr {$spine_y0 + $strip_inset}] \
    [expr {$west_x + $crossing_strip_width / 2}] [expr {$spine_y1 - $strip_inset}]] -max_density $crossing_strip_density

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 2 -halo_width_y 2

save_stage floorplan
