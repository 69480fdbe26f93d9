source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slice_lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# SPARES ALONE
# Every cell but the spares and the slices is taken out, so that the picture shows the clusters
# over the whole die. The session writes nothing back.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![string match spare_c* [$inst getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    incr count
}
if {$count == 0} {
    error "picture: no spare cell in $::env(IMAGE_DEF)"
}
puts "picture: $count spare cells"
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
save_image -resolution 0.25 -display_option {Layers/* false} $::env(IMAGE_PNG)
