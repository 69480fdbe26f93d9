source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slice_lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# NEW CELLS
# Only the cells that the start does not have are kept, beside the slices, so that the picture
# shows where the ECO put them. The session writes nothing back.
set start [dict create]
set channel [open $::env(IMAGE_START_CELLS)]
foreach name [split [read $channel] \n] {
    dict set start $name 1
}
close $channel
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $start [$inst getName]] || [$master isFiller] || [string match DECAP* [$master getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    incr count
}
puts "picture: $count new cells"

# FRAME
# The picture frames the cells within 30 um of their median place; the others (buffers on the
# scan wire to the chain's end) are counted apart.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set reach [ord::microns_to_dbu 30]
set x0 $middle_x
set y0 $middle_y
set x1 $middle_x
set y1 $middle_y
set outside 0
foreach x $xs y $ys {
    if {abs($x - $middle_x) > $reach || abs($y - $middle_y) > $reach} {
        incr outside
        continue
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
}
puts "picture: $outside new cells outside the frame"
set margin [ord::microns_to_dbu 3]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.01 -display_option {Layers/* false} $::env(IMAGE_PNG)
