# INPUTS
# LEVEL_CONFIG          level settings file
# IMAGE_DEF             checkpoint DEF
# IMAGE_PNG             picture to write

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.05 $::env(IMAGE_PNG)
