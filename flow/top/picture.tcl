source flow/vrf.cfg.tcl
source flow/common/platform.tcl
source flow/common/overflow.tcl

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
if {[info exists env(PICTURE_OVERFLOW)] && $env(PICTURE_OVERFLOW) ne ""} {
    puts "overflow: [draw_overflow [list $env(PICTURE_OVERFLOW)]] tiles drawn"
    lappend options -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
        -display_option {Misc/Regions false}
}
save_image -resolution 0.25 {*}$options $env(PICTURE_PNG)
