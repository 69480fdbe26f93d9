# INPUTS
# SCAN_BREAK_DB       database to break
# SCAN_BREAK_CHAINS   its chain file, which names the flops
# SCAN_BREAK          cut, twice, kind, inverter or loose
# SCAN_BREAK_OUT      broken copy

# Flops by (chain, position from scan_in)
set victim {0 100}
set intruder {1 50}

read_db $::env(SCAN_BREAK_DB)
set block [ord::get_db_block]

# FLOPS FROM THE CHAIN FILE
set chains {}
set channel [open $::env(SCAN_BREAK_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[string match "chain *" $line]} {
        lappend chains {}
    } elseif {[string trim $line] ne ""} {
        lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
}
close $channel
proc flop_at {chains place} {
    lassign $place chain position
    set name [lindex $chains $chain $position]
    set inst [$::block findInst $name]
    if {$name eq "" || $inst eq "NULL"} {
        error "break_scan_chain: no flop at chain $chain position $position"
    }
    return $inst
}
set flop [flop_at $chains $victim]
set input [$flop findITerm SI]
set before [$input getNet]

# FAULT
switch $::env(SCAN_BREAK) {
    cut {
        # the flop's scan input is left open, so the chain stops at the flop before it
        $input disconnect
    }
    twice {
        # a flop of another chain also drives the victim's scan input, so the victim is reached again
        set other [[flop_at $chains $intruder] findITerm QN]
        $other disconnect
        $other connect $before
    }
    kind {
        # a falling-edge scan flop of the same size
        set master [[ord::get_db] findMaster [string map {SDFH SDFL} [[$flop getMaster] getName]]]
        $flop swapMaster $master
    }
    inverter {
        # one inverter between the flop and the chain ahead of it
        set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
        set inverter [odb::dbInst_create $block $master scan_break_inverter]
        set inverted [odb::dbNet_create $block scan_break_inverted]
        $input disconnect
        [$inverter findITerm A] connect $before
        [$inverter findITerm Y] connect $inverted
        $input connect $inverted
    }
    loose {
        # a scan flop that no chain reaches, as an added register left out of the stitch would be
        odb::dbInst_create $block [$flop getMaster] scan_break_loose
    }
    default {
        error "break_scan_chain: no fault named $::env(SCAN_BREAK)"
    }
}
puts "break_scan_chain: $::env(SCAN_BREAK) at [$flop getName]"
write_db $::env(SCAN_BREAK_OUT)
