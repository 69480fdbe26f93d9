# The router's congestion reports are summed over tiles of 5.4 um, and each tile is drawn as an
# obstruction on M2 where it lacks up to 4 tracks in all, on M4 up to 16 and on M6 beyond. With
# several reports, such as those of the router's rounds, a tile takes the worst of them.
proc draw_overflow {reports} {
    set tile 5.4
    set worst [dict create]
    foreach file $reports {
        set sums [dict create]
        set report [open $file]
        set over 0
        while {[gets $report line] >= 0} {
            regexp {congestion:(\d+)} $line -> over
            if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
                set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
                dict incr sums $key $over
            }
        }
        close $report
        dict for {key over} $sums {
            if {![dict exists $worst $key] || [dict get $worst $key] < $over} {
                dict set worst $key $over
            }
        }
    }

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    dict for {key over} $worst {
        lassign $key column row
        set layer [expr {$over <= 4 ? "M2" : ($over <= 16 ? "M4" : "M6")}]
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [ord::microns_to_dbu [expr {$column * $tile}]] [ord::microns_to_dbu [expr {$row * $tile}]] \
            [ord::microns_to_dbu [expr {($column + 1) * $tile}]] [ord::microns_to_dbu [expr {($row + 1) * $tile}]]
    }
    return [dict size $worst]
}
