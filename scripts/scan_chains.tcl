namespace eval scan_chains {
    # SCAN CELLS
    # Only rising-edge flops that drive their chain from QN are known. The chain file gives a count
    # alone, and its readers take the inversion from it, so any other scan cell on a chain stops
    # the trace instead of giving a wrong file.
    variable flop_kinds {SDFH* QN}
    variable buffer_kinds {BUF* HB*}
    variable inverter_kinds {INV*}
}

proc scan_chains::kind_of {master kinds} {
    foreach pattern $kinds {
        if {[string match $pattern $master]} {
            return $pattern
        }
    }
    return ""
}

proc scan_chains::driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs, block scan inputs and scan outputs that a net reaches through buffers and
# inverters, each as {kind object inversions}.
proc scan_chains::reach {net scan_in_port scan_out_port} {
    variable buffer_kinds
    variable inverter_kinds
    set found {}
    set pending [list $net 0]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*\\\]" [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match "$scan_in_port\\\[*\\\]" $pin]} {
                    lappend found [list block $iterm $inverted]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[kind_of [$master getName] $buffer_kinds] ne ""} {
                lappend pending [driven_net $inst] $inverted
            } elseif {[kind_of [$master getName] $inverter_kinds] ne ""} {
                lappend pending [driven_net $inst] [expr {!$inverted}]
            }
        }
    }
    return $found
}

proc scan_chains::describe {item} {
    lassign $item kind object
    switch $kind {
        port {return [$object getName]}
        flop {return "[$object getName]/SI"}
        block {return "[[$object getInst] getName]/[[$object getMTerm] getName]"}
    }
}

# CHAIN FILE
# Traces each chain of the loaded block from scan_in[k] to scan_out[k] and writes the flops of the
# block's own chains in order. Chains that only pass through a block instance are checked and left
# out, since that block's own chain file holds them.
proc write_scan_chains {path {scan_in_port scan_in} {scan_out_port scan_out}} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "scan_chains: no block is loaded"
    }
    set owner [dict create]
    set own {}
    set passing {}

    for {set chain 0} {[set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]] ne "NULL"} {incr chain} {
        set end_name "$scan_out_port\[$chain\]"
        if {[$block findBTerm $end_name] eq "NULL"} {
            error "scan_chains: chain $chain has no port $end_name"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            error "scan_chains: $scan_in_port\[$chain\] drives no net"
        }
        set flops {}
        set blocks {}
        while 1 {
            set inputs {}
            set ends {}
            foreach item [scan_chains::reach $net $scan_in_port $scan_out_port] {
                if {[lindex $item 0] eq "port"} {
                    lappend ends $item
                } else {
                    lappend inputs $item
                }
                if {[lindex $item 2]} {
                    error "scan_chains: chain $chain reaches [scan_chains::describe $item] from net [$net getName]\
                        through an odd number of inverters, which the chain file cannot express"
                }
            }
            if {[llength $inputs] > 1} {
                error "scan_chains: chain $chain forks at net [$net getName] into\
                    [join [lmap item $inputs {scan_chains::describe $item}] {, }]"
            }
            if {[llength $inputs] == 1 && [llength $ends]} {
                error "scan_chains: [scan_chains::describe [lindex $ends 0]] taps chain $chain at net\
                    [$net getName] before its end"
            }

            # END
            if {![llength $inputs]} {
                set names [lmap item $ends {scan_chains::describe $item}]
                if {$names ne [list $end_name]} {
                    set reached [expr {[llength $names] ? [join $names {, }] : "neither a scan input nor a scan output"}]
                    error "scan_chains: chain $chain does not reach $end_name: after [llength $flops] flops,\
                        net [$net getName] reaches $reached"
                }
                break
            }

            # BLOCK INSTANCE
            lassign [lindex $inputs 0] kind object
            if {$kind eq "block"} {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                set through [$inst findITerm [string map [list $scan_in_port $scan_out_port] $pin]]
                if {$through eq "NULL" || [$through getNet] eq "NULL"} {
                    error "scan_chains: chain $chain enters [$inst getName]/$pin, whose scan output drives no net"
                }
                lappend blocks "[$inst getName]/$pin"
                set net [$through getNet]
                continue
            }

            # SCAN FLOP
            set master [[$object getMaster] getName]
            set kind [scan_chains::kind_of $master [dict keys $scan_chains::flop_kinds]]
            if {$kind eq ""} {
                error "scan_chains: chain $chain reaches [$object getName] ($master), which is no known kind of scan flop"
            }
            if {[dict exists $owner $object]} {
                error "scan_chains: [$object getName] is reached twice, in chain [dict get $owner $object] and in\
                    chain $chain after [llength $flops] flops"
            }
            dict set owner $object $chain
            lappend flops $object
            set output [$object findITerm [dict get $scan_chains::flop_kinds $kind]]
            set net [$output getNet]
            if {$net eq "NULL"} {
                error "scan_chains: [$object getName] of chain $chain drives no net"
            }
        }

        if {[llength $flops] && [llength $blocks]} {
            error "scan_chains: chain $chain holds [llength $flops] flops and passes [join $blocks {, }]"
        }
        if {[llength $flops]} {
            lappend own $chain $flops
        } else {
            lappend passing $chain
        }
    }

    # UNCHAINED FLOPS
    set loose {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} {
            continue
        }
        if {[scan_chains::kind_of [$master getName] [dict keys $scan_chains::flop_kinds]] eq ""} {
            error "scan_chains: [$inst getName] ([$master getName]) is no known kind of scan flop"
        }
        if {![dict exists $owner $inst]} {
            lappend loose [$inst getName]
        }
    }
    if {[llength $loose]} {
        error "scan_chains: [llength $loose] scan flops are on no chain, [join [lrange $loose 0 4] {, }]"
    }
    if {![llength $own]} {
        error "scan_chains: no chain of own flops from $scan_in_port\[0\]"
    }

    # WRITE
    # The readers take the chains by position, so the own chains must come first and in order.
    set lines {}
    set position 0
    foreach {chain flops} $own {
        if {$chain != $position} {
            error "scan_chains: chain $chain holds flops, but chain $position passes through a block"
        }
        incr position
        lappend lines "chain $chain [llength $flops] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
        foreach inst $flops {
            lappend lines "  [$inst getName]"
        }
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts "scan_chains: [expr {[llength $own] / 2}] chains of [dict size $owner] flops written to $path,\
        [llength $passing] chains through block instances"
}

# ON ITS OWN
# With SCAN_CHAINS_DB and SCAN_CHAINS_FILE in the environment the script loads that database and
# writes its chains.
if {[info exists ::env(SCAN_CHAINS_DB)]} {
    read_db $::env(SCAN_CHAINS_DB)
    write_scan_chains $::env(SCAN_CHAINS_FILE)
}
