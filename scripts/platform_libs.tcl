# usage: tclsh scripts/platform_libs.tcl CORNER
set corner [lindex $argv 0]
source flow/common/platform.tcl
puts [join $lib_files($corner) " "]
