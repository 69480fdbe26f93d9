# INPUTS
# vt_list              flavours, primary first
# flow_corners         corners to load
# macro_lefs           macro and block LEF
# macro_libs           Liberty at every corner
# corner_libs(CORNER)  Liberty at one corner
# clock_wire_layer     clock wire estimate

# OUTPUTS
# variables of platform.tcl

source flow/common/platform.tcl

# THREADS
if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}

# LEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# LIBERTY
define_corners {*}$flow_corners
foreach flow_corner $flow_corners {
    set libs [concat $lib_files($flow_corner) $macro_libs]
    if {[info exists corner_libs($flow_corner)]} {
        set libs [concat $libs $corner_libs($flow_corner)]
    }
    foreach lib $libs {
        read_liberty -corner $flow_corner $lib
    }
}

# WIRES
# The kit's clock estimate is 51 ohm/um, while the tree is routed on M5 at 19.
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer

# CELL CHOICES
set_dont_use $dont_use
