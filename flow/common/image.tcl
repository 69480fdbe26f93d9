# INPUTS
# LEVEL_CONFIG          level settings file
# IMAGE_DEF             checkpoint DEF
# IMAGE_PNG             picture to write
# IMAGE_LAYERS          layers shown (optional, M1 to M6)
# IMAGE_HIDE            display controls turned off (optional)
# IMAGE_OVERFLOW        congestion reports drawn as tiles (optional)

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/overflow.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# DISPLAY
# Display controls are given to save_image, since the GUI's own commands do nothing without a window.
set layers {M1 M2 M3 M4 M5 M6}
if {[info exists ::env(IMAGE_LAYERS)] && $::env(IMAGE_LAYERS) ne ""} {
    set layers $::env(IMAGE_LAYERS)
}
set options [list -display_option {Layers/* false}]
foreach layer $layers {
    lappend options -display_option [list Layers/$layer true]
}
if {[info exists ::env(IMAGE_HIDE)]} {
    foreach control $::env(IMAGE_HIDE) {
        lappend options -display_option [list $control false]
    }
}

# OVERFLOW
if {[info exists ::env(IMAGE_OVERFLOW)]} {
    puts "overflow: [draw_overflow $::env(IMAGE_OVERFLOW)] tiles drawn"
}

save_image -resolution 0.05 {*}$options $::env(IMAGE_PNG)
