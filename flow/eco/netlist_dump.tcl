source flow/top/setup.tcl

# DESIGN
if {[info exists ::env(DUMP_DB)]} {
    read_db $::env(DUMP_DB)
} else {
    read_verilog $::env(DUMP_NETLIST)
    link_design $design
}
set block [ord::get_db_block]

# CONNECTIONS
# One line for each port and each signal pin: P port direction net, C instance master,
# then T pin direction net under it. Supply pins are left out.
set out [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "P [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "C [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $out "T [$mterm getName] [$mterm getIoType] $net_name"
    }
}
close $out
