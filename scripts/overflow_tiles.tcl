source flow/common/platform.tcl
source flow/common/overflow.tcl

read_lef $tech_lef
read_def $::env(TILES_DEF)
draw_overflow $::env(TILES_REPORTS)

foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    puts [format "tile %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
