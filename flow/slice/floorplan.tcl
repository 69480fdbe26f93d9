source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# NETLIST
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

# AREA
set macros [get_cells -filter "ref_name == $macro_master"]
if {[llength $macros] != 8} {
    error "floorplan: [llength $macros] macros, eight expected"
}
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The width holds four bank pairs and is a multiple of 1.728 um, so that each quarter starts
# on the site and M5 grids. The height follows from utilization with the cells' growth and is a
# multiple of 2.16 um, so that a macro flush with the north edge starts on the M4 grid of its pins.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / 1000.0}]
set macro_height [expr {[$macro_master_db getHeight] / 1000.0}]
set width [expr {ceil($core_width / 1.728) * 1.728}]
set height [expr {($cell_growth * $cell_area + $macro_area) / $utilization / $width}]
set height [expr {round($height / 2.16) * 2.16}]
set die_height [expr {$core_margin_bottom + $height + $core_margin_top}]
initialize_floorplan -die_area [list 0 0 $width $die_height] \
    -core_area [list 0 $core_margin_bottom $width [expr {$core_margin_bottom + $height}]] -site $site
source $tracks_file
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.3f now, %.3f with growth" \
    $width $height $cell_area $macro_area [expr {($cell_area + $macro_area) / ($width * $height)}] \
    [expr {($cell_growth * $cell_area + $macro_area) / ($width * $height)}]]

# MACROS
# Bank c takes the c-th quarter of the north edge. Macro 0 is mirrored (MY) and macro 1 is
# not, so their pin edges face the bank channel between them; neighbouring banks abut
# back to back, and the outer macros are flush with the west and east edges.
set quarter [expr {$width / 4}]
set channel [expr {$quarter - 2 * $macro_width}]
if {$channel < $bank_channel_min} {
    error "floorplan: bank channel $channel um under $bank_channel_min"
}
set macro_y [expr {$core_margin_bottom + $height - $macro_height}]
foreach macro $macros {
    set name [get_full_name $macro]
    if {![regexp {u_bank([0-3])_([01])} $name -> bank index]} {
        error "floorplan: $name is no bank macro"
    }
    if {$index == 0} {
        set x [expr {$bank * $quarter}]
        set orientation MY
    } else {
        set x [expr {($bank + 1) * $quarter - $macro_width}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: bank channel %.2f um" $channel]

# TAPS
# The outer macros sit on the core edge, so no short row stands beside them without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source flow/common/scan_swap.tcl

# PIN FIELD
# Signal pins lie in one field on the west half of the south edge, on M3 and M5 at two tracks
# each; the clock pin stands fixed in the middle of the field.
set field_end [expr {$pin_field_start + $pin_field_width}]
place_pin -pin_name clk -layer $clock_pin_layer \
    -location [list [expr {$pin_field_start + $pin_field_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:0-$pin_field_start -exclude bottom:$field_end-$width

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
