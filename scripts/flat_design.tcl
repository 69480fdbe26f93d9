# ENVIRONMENT
# FLAT_MODE            func or shift
# FLAT_CORNER          SS or FF
# FLAT_TOP_NETLIST     top netlist, slices as instances of vrf_slice
# FLAT_SLICE_NETLIST   slice netlist, the module of all four instances
# FLAT_SPEF            parasitics of both levels, joined at the slice pins (scripts/flat_join.py)
# FLAT_DIR             work folder
# FLAT_SDC             optional: constraints read in the place of constraints/vrf.sdc (the
#                      self-test's cases that make a figure miss)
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
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SPEF} {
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
set spef $::env(FLAT_SPEF)
set found [spef_design $spef]
if {$found ne "vrf"} {
    flat_error "FLAT_SPEF $spef is for design '$found', not vrf"
}

# WHOLE NETS
# Every net that crosses a slice pin must be one network of resistors that reaches each of its
# pins and the slice pin itself. The timers only count such a net among the partly annotated
# ones, so the file is read here first, to name the net and the part that is cut off.

# {net start lost pins} of one net's text, or empty where no resistor meets a slice pin
proc spef_net_parts {text pattern} {
    set section ""
    set connections {}
    set resistors {}
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            *D_NET {
                set net [lindex $fields 1]
            }
            *CONN - *CAP - *RES {
                set section [lindex $fields 0]
            }
            *I - *P {
                lappend connections [lindex $fields 1]
            }
            default {
                if {$section eq "*RES" && [llength $fields] == 4} {
                    lappend resistors [lindex $fields 1] [lindex $fields 2]
                }
            }
        }
    }
    set slice_pins {}
    foreach node $resistors {
        if {[regexp -- $pattern " $node"]} {
            lappend slice_pins $node
        }
    }
    set slice_pins [lsort -unique $slice_pins]
    if {![llength $slice_pins]} {
        return ""
    }
    set neighbours [dict create]
    foreach {from to} $resistors {
        dict lappend neighbours $from $to
        dict lappend neighbours $to $from
    }
    set start [lindex [concat $connections $slice_pins] 0]
    set reached [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        if {![dict exists $neighbours $node]} continue
        foreach next [dict get $neighbours $node] {
            if {![dict exists $reached $next]} {
                dict set reached $next 1
                lappend queue $next
            }
        }
    }
    set lost {}
    foreach node [concat $connections $slice_pins] {
        if {![dict exists $reached $node]} {
            lappend lost $node
        }
    }
    return [list $net $start $lost [llength $slice_pins]]
}

# The text of a file up to its first net, and the rest that was read with it.
proc spef_head {channel} {
    set text ""
    set begin -1
    while {![eof $channel] && [set begin [string first "\n*D_NET" $text]] < 0} {
        append text [read $channel 8000000]
    }
    if {$begin < 0} {
        return [list $text ""]
    }
    return [list [string range $text 0 $begin] [string range $text [expr {$begin + 1}] end]]
}

# {crossing pins split}: the numbers of nets that cross a slice pin and of their slice pins, and
# {net start lost} of each net that is not whole. The file is read in large pieces, and only the
# nets whose resistors name a slice pin are taken apart, because a loop over its lines takes half
# a minute.
proc spef_crossing_nets {file slices} {
    set channel [open $file]
    lassign [spef_head $channel] head carry
    set instances $slices
    foreach {match index} [regexp -all -inline -line -- "^(\\*\\d+)\\s+(?:[join $slices |])\\s*$" $head] {
        lappend instances $index
    }
    set pattern "(?:^|\\s)(?:[join [lmap instance $instances {string map {* \\*} $instance}] |]):\\S+"
    set crossing 0
    set pins 0
    set split {}
    while {$carry ne ""} {
        set text $carry[read $channel 8000000]
        set cut [string length $text]
        if {![eof $channel]} {
            set cut [string last "\n*END" $text]
            set cut [expr {$cut < 0 ? 0 : [string first \n $text [expr {$cut + 1}]] + 1}]
        }
        set carry [string range $text $cut end]
        set text [string range $text 0 [expr {$cut - 1}]]
        set seen [dict create]
        foreach match [regexp -all -indices -inline -- $pattern $text] {
            set position [lindex $match 0]
            set start [string last "*D_NET" $text $position]
            if {$start < 0 || [dict exists $seen $start]} continue
            # a pin that only a coupling capacitor names leaves the net alone
            set resistors [string first "*RES" $text $start]
            set end [string first "*END" $text $start]
            if {$resistors < 0 || $resistors > $end || $position < $resistors} continue
            dict set seen $start 1
            set parts [spef_net_parts [string range $text $start $end] $pattern]
            if {$parts eq ""} continue
            lassign $parts net from lost count
            incr crossing
            incr pins $count
            if {[llength $lost]} {
                lappend split [list $net $from $lost]
            }
        }
    }
    close $channel
    return [list $crossing $pins $split]
}

# the names that the map of the file gives the tokens, as a dict
proc spef_names {file tokens} {
    set channel [open $file]
    set head [lindex [spef_head $channel] 0]
    close $channel
    set names [dict create]
    foreach token $tokens {
        set name $token
        if {[regexp {^(\*\d+)(.*)$} $token -> index rest]
            && [regexp -line -- "^[string map {* \\*} $index]\\s+(\\S+)\\s*$" $head -> found]} {
            set name $found$rest
        }
        dict set names $token $name
    }
    return $names
}

lassign [spef_crossing_nets $spef $flat_slices] crossing_nets crossing_pins split_nets
if {!$crossing_nets} {
    flat_error "FLAT_SPEF $spef: no net crosses a slice pin, so it does not hold both levels"
}
if {[llength $split_nets]} {
    lassign [lindex $split_nets 0] net start lost
    set lost [lrange $lost 0 3]
    set names [spef_names $spef [concat [list $net $start] $lost]]
    flat_error "[llength $split_nets] of $crossing_nets nets that cross a slice pin are not joined whole in $spef,\
        such as [dict get $names $net] ([join [lmap node $lost {dict get $names $node}] {, }] not reached from\
        [dict get $names $start])"
}

# A name in a parasitics file that the netlist lacks means the two come from different layouts.
set read [with_output_to_variable text [list read_spef $spef]]
set strangers [regexp -all -line $::flat_stranger_pattern $text]
if {$read ne "1" || $strangers} {
    puts [join [lrange [split $text \n] 0 9] \n]
    flat_error "$spef does not match the netlist: $strangers unknown names, read $read"
}
lappend flat_inputs "parasitics $spef, one file for both levels"
lappend flat_inputs "$crossing_nets nets cross a slice pin ($crossing_pins pins), each one network\
    from the top's wire through the pin into the slice's"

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
set flat_sdc constraints/vrf.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set flat_sdc $::env(FLAT_SDC)
}
if {![file exists $flat_sdc]} {
    flat_error "FLAT_SDC: no file $flat_sdc"
}
read_sdc $flat_sdc
lappend flat_inputs "constraints $flat_sdc"
