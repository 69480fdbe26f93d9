# ENVIRONMENT
# FLAT_DEF          layout of one level
# FLAT_LEFS         macro and block LEF beyond the kit's
# FLAT_LIBS         block Liberty beyond the kit's, for estimates
# FLAT_PARASITICS   extract (routed layout) or estimate (placement only)
# FLAT_SPEF         parasitics written
# FLAT_NETLIST      netlist written, optional
# FLAT_THREADS      threads

source flow/common/platform.tcl
set def $::env(FLAT_DEF)
set method $::env(FLAT_PARASITICS)
set spef $::env(FLAT_SPEF)
if {![file exists $def]} {
    puts "ERROR: no layout at $def"
    exit 1
}
if {$method ni {extract estimate}} {
    puts "ERROR: FLAT_PARASITICS is $method, not extract or estimate"
    exit 1
}
set_thread_count $::env(FLAT_THREADS)

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(FLAT_LEFS)] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
puts "flat: [$block getName] from $def, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

if {[info exists ::env(FLAT_NETLIST)] && $::env(FLAT_NETLIST) ne ""} {
    write_verilog $::env(FLAT_NETLIST)
}

# EXTRACTION
# The kit's LEF gives the cuts no resistance. They take the kit's own figures from its RC
# settings file, which are in kilohm, as the database wants ohms.
if {$method eq "extract"} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        puts "ERROR: [llength $unrouted] nets of $def have no wires, such as [lrange $unrouted 0 4]"
        exit 1
    }
    set tech [ord::get_db_tech]
    set channel [open $rc_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohm]} {
            [$tech findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
        }
    }
    close $channel
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}

# ESTIMATE
# Placement estimates only, for work on a level that is not yet routed. The clock wires are
# estimated on the layer the tree is routed on, as the flow does.
if {$method eq "estimate"} {
    foreach lib [concat $lib_files(slow) $::env(FLAT_LIBS)] {
        read_liberty $lib
    }
    source flow/vrf.cfg.tcl
    source $rc_file
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement -spef_file $spef
}

if {![file exists $spef] || [file size $spef] == 0} {
    puts "ERROR: no parasitics written to $spef"
    exit 1
}
puts "flat: parasitics ($method) in $spef"
