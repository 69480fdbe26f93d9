# ENVIRONMENT
# FLAT_MODE            func or shift
# FLAT_CORNER          SS or FF
# FLAT_TOP_NETLIST     top netlist, slices as instances of vrf_slice
# FLAT_SLICE_NETLIST   slice netlist, the module of all four instances
# FLAT_TOP_SPEF        top parasitics
# FLAT_SLICE_SPEF      slice parasitics, read once for each instance
# FLAT_DIR             work folder
# FLAT_TOOL            the tool's name, for a report's header (tools/tools.mk)
# FLAT_TOOL_SETTINGS   commands of the tool's own that it runs once the design is linked (tools/tools.mk)
# FLAT_TOOL_MESSAGES   the tools' own messages that the reading stops on (tools/tools.mk)

# OUTPUTS
# flat_mode, flat_corner   as given
# flat_slices              slice instance names
# flat_inputs              lines for a report's header

proc flat_error {message} {
    puts "ERROR: $message"
    exit 1
}

set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set flat_dir $::env(FLAT_DIR)
if {$flat_mode ni {func shift}} {
    flat_error "mode $flat_mode is neither func nor shift"
}
array set library_corner {SS slow FF fast}
if {![info exists library_corner($flat_corner)]} {
    flat_error "corner $flat_corner is neither SS nor FF"
}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        flat_error "$name: no file $::env($name)"
    }
}
source flow/common/platform.tcl
set flat_inputs [list "mode $flat_mode, corner $flat_corner"]

# LIBERTY
# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, as
# scan_en holds them in shift mode, and the registers behind it go untimed. The cell's arc
# condition is dropped in a copy of the sequential library, so that every gate passes the clock.
set library_dir $flat_dir/liberty/$flat_corner
file mkdir $library_dir
set libraries {}
foreach library $lib_files($library_corner($flat_corner)) {
    if {[string match *.lib $library]} {
        set channel [open $library]
        set text [read $channel]
        close $channel
        set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        # sessions side by side write the same copy, so each renames its own into place
        if {$count} {
            set library $library_dir/[file tail $library]
            set channel [open $library.[pid] w]
            puts -nonewline $channel $text
            close $channel
            file rename -force $library.[pid] $library
        }
    }
    lappend libraries $library
}
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}

# NETLISTS
# Fill, decap and tap cells have no timing view and stay black boxes. Any other unknown module
# is a link error. The router would time the design with an empty box in such a module's place,
# so its own wording of the error stops the reading too.
source $::env(FLAT_TOOL_MESSAGES)
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set physical {}
foreach vt $vt_list {
    lappend physical TAPCELL_ASAP7_75t_$vt
}
lappend physical {*}$fill_cells
set linked [with_output_to_variable link_text {link_design vrf}]
foreach line [split $link_text \n] {
    set module ""
    foreach pattern $flat_missing_module_patterns {
        if {$module eq ""} {
            regexp $pattern $line -> module
        }
    }
    if {$module ne ""} {
        if {$module ni $physical} {
            puts $link_text
            flat_error "link: no module or cell $module"
        }
        continue
    }
    if {[string trim $line] ne ""} {
        puts $line
    }
}
if {$linked ne "1"} {
    puts $link_text
    flat_error "link of vrf failed"
}
set tool_settings ""
if {[info exists ::env(FLAT_TOOL_SETTINGS)]} {
    set tool_settings [string trim $::env(FLAT_TOOL_SETTINGS)]
}
if {$tool_settings ne ""} {
    eval $tool_settings
}
if {[info exists ::env(FLAT_TOOL)] && $::env(FLAT_TOOL) ne ""} {
    lappend flat_inputs "read by $::env(FLAT_TOOL)[expr {$tool_settings ne "" ? " after '$tool_settings'" : ""}]"
}
lappend flat_inputs "top netlist $::env(FLAT_TOP_NETLIST)"
lappend flat_inputs "slice netlist $::env(FLAT_SLICE_NETLIST)"
lappend flat_inputs "Liberty [llength $libraries] files at $library_corner($flat_corner), ICG arc condition dropped"

# SLICE INSTANCES
set flat_slices {}
foreach cell [get_cells -filter "ref_name == vrf_slice" *] {
    lappend flat_slices [get_full_name $cell]
}
set flat_slices [lsort $flat_slices]
if {$flat_slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    flat_error "slice instances are {$flat_slices}, not u_slice0 to u_slice3"
}
if {![llength [get_cells -quiet u_slice0/*]]} {
    flat_error "u_slice0 has no cells: the slice netlist did not link"
}

# PARASITICS
proc spef_design {file} {
    set channel [open $file]
    set design ""
    for {set i 0} {$i < 20 && [gets $channel line] >= 0} {incr i} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
    }
    close $channel
    return $design
}
foreach {name design} {FLAT_TOP_SPEF vrf FLAT_SLICE_SPEF vrf_slice} {
    set found [spef_design $::env($name)]
    if {$found ne $design} {
        flat_error "$name $::env($name) is for design '$found', not $design"
    }
}
# A name in a parasitics file that the netlist lacks means the two come from different layouts.
proc read_parasitics {file args} {
    set read [with_output_to_variable text [list read_spef {*}$args $file]]
    set strangers [regexp -all -line $::flat_stranger_pattern $text]
    if {$read ne "1" || $strangers} {
        puts [join [lrange [split $text \n] 0 9] \n]
        flat_error "$file [join $args] does not match the netlist: $strangers unknown names, read $read"
    }
}
# The top goes first. Each boundary net then joins the top's part and the slice's part at the
# slice pin, while a top read last would replace the slice's part.
read_parasitics $::env(FLAT_TOP_SPEF)
foreach slice $flat_slices {
    read_parasitics $::env(FLAT_SLICE_SPEF) -path $slice
}
lappend flat_inputs "top parasitics $::env(FLAT_TOP_SPEF)"
lappend flat_inputs "slice parasitics $::env(FLAT_SLICE_SPEF), read for each of $flat_slices"

# ANNOTATION
# A driver whose net has no load has nothing to annotate; every other one must be. A port drives
# its net of the same name, and an output port is a load.
with_output_to_variable annotation_text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set dangling {}
set partial 0
foreach line [split $annotation_text \n] {
    if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} break
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] ne "output"} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        lappend dangling $name
    }
}
if {[llength $unannotated] || $partial} {
    puts $annotation_text
    flat_error "[llength $unannotated] loaded nets without parasitics, $partial partly annotated"
}
lappend flat_inputs "every loaded net annotated; drivers without load: [llength $dangling] ([join $dangling {, }])"

# CONSTRAINTS
set ::SIGNOFF_MODE $flat_mode
set ::clock_tree_built 1
read_sdc constraints/vrf.sdc
