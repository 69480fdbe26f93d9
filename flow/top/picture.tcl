source flow/vrf.cfg.tcl
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
read_def $env(PICTURE_DEF)

# LAYERS
# All layers, those that PICTURE_LAYERS names, or with "cells" none but the cells' outlines
set options [list -display_option {Instances/Physical/* false}]
if {[info exists env(PICTURE_LAYERS)] && $env(PICTURE_LAYERS) ne ""} {
    lappend options -display_option {Layers/* false}
    if {$env(PICTURE_LAYERS) eq "cells"} {
        lappend options -display_option {Nets/* false}
    } else {
        foreach layer $env(PICTURE_LAYERS) {
            lappend options -display_option [list Layers/$layer true]
        }
    }
}

# OVERFLOW
# The router's congestion report is summed over tiles of 5.4 um, and each tile is drawn as an
# obstruction on M2 where it lacks up to 4 tracks in all, on M4 up to 16 and on M6 beyond.
if {[info exists env(PICTURE_OVERFLOW)] && $env(PICTURE_OVERFLOW) ne ""} {
    set tile 5.4
    set report [open $env(PICTURE_OVERFLOW)]
    set over 0
    while {[gets $report line] >= 0} {
        regexp {congestion:(\d+)} $line -> over
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
            set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
            dict incr tiles $key $over
        }
    }
    close $report
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set drawn 0
    dict for {key over} $tiles {
        lassign $key column row
        set layer [expr {$over <= 4 ? "M2" : ($over <= 16 ? "M4" : "M6")}]
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [ord::microns_to_dbu [expr {$column * $tile}]] [ord::microns_to_dbu [expr {$row * $tile}]] \
            [ord::microns_to_dbu [expr {($column + 1) * $tile}]] [ord::microns_to_dbu [expr {($row + 1) * $tile}]]
        incr drawn
    }
    puts "overflow: $drawn tiles drawn"
    lappend options -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
        -display_option {Misc/Regions false}
}
save_image -resolution 0.25 {*}$options $env(PICTURE_PNG)
