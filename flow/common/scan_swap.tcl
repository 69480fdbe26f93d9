# INPUTS
# scan_twin(MASTER)     from platform.tcl
# scan_enable_port      default scan_en

# OUTPUTS
# scan_swapped          flops swapped

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_enable_port]} {
    set scan_enable_port scan_en
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# FLOPS WITHOUT TWIN
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[info exists scan_twin($name)] || [string match SDF* $name] || [string match ICG* $name]} {
        continue
    }
    error "scan_swap: [$inst getName] ($name) has no scan twin"
}

# SWAP
# Names stay, SE goes to the scan enable, SI stays open for the stitch.
set scan_swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_twin($name)]} {
        continue
    }
    set twin [$db findMaster $scan_twin($name)]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    foreach pin {CLK D} {
        if {[[$scan_flop findITerm $pin] getNet] eq "NULL"} {
            error "scan_swap: $inst_name has no net on $pin"
        }
    }
    incr scan_swapped
}
puts "scan_swap: $scan_swapped flops swapped for scan twins"
