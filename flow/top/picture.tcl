# Drawn by openroad from a checkpoint DEF, with PICTURE_DEF, PICTURE_PNG and PICTURE_LAYERS (default all);
# PICTURE_HEAT names a heat map, such as Routing Congestion, drawn over the layers given.
source flow/vrf.cfg.tcl
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
read_def $env(PICTURE_DEF)

set options [list -display_option {Instances/Physical/* false}]
if {[info exists env(PICTURE_LAYERS)] && $env(PICTURE_LAYERS) ne ""} {
    lappend options -display_option {Layers/* false}
    foreach layer $env(PICTURE_LAYERS) {
        lappend options -display_option [list Layers/$layer true]
    }
}
if {[info exists env(PICTURE_HEAT)] && $env(PICTURE_HEAT) ne ""} {
    if {[info exists env(PICTURE_GUIDES)]} {
        read_guides $env(PICTURE_GUIDES)
    }
    lappend options -display_option [list "Heat Maps/$env(PICTURE_HEAT)" true]
}
save_image -resolution 0.25 {*}$options $env(PICTURE_PNG)
