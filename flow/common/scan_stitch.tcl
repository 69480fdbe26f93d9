# INPUTS
# scan_chains           chain count
# scan_max_length       flops a chain at most
# scan_in_port          default scan_in
# scan_out_port         default scan_out
# scan_chain_file       chain order, optional

set block [ord::get_db_block]
if {![info exists scan_in_port]} {
    set scan_in_port scan_in
}
if {![info exists scan_out_port]} {
    set scan_out_port scan_out
}

# SCAN FLOPS BY X
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set total [llength $flops]
if {$total == 0} {
    error "scan_stitch: no scan flops"
}
set per_chain [expr {int(ceil(double($total) / $scan_chains))}]
if {$per_chain > $scan_max_length} {
    error "scan_stitch: $per_chain flops a chain, over $scan_max_length"
}
set flops [lsort -integer -index 1 $flops]

# ONE NET ON EACH QN
proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
        $iterm connect $net
    }
    return $net
}

# DANGLING DRIVERS
proc scan_remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {![$iterm isInputSignal]} {
                return
            }
            lappend inputs $other
        }
        odb::dbInst_destroy $inst
        foreach other $inputs {
            scan_remove_dangling $other
        }
    }
}

# CHAINS
# The flops are cut into columns of equal count, and each chain runs north up the west half
# of its column and back south down the east half, so both ends lie near the south pins.
# SDFH drives QN only, so each flop takes the complement of the one before: a bit shifted in
# at scan_in is inverted once at every flop it passes, and scan_out gives QN of the last.
set chain_text {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [concat $up $down]

    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: ports of chain $chain missing"
    }
    set previous [$scan_in getNet]
    set names {}
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
        lappend names [$inst getName]
    }

    # the RTL ties scan_out low; the cells that drove it go once nothing reads them
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        scan_remove_dangling $tied
    }
    $scan_out connect $previous
    lappend chain_text "chain $chain [llength $names] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
    foreach name $names {
        lappend chain_text "  $name"
    }
    puts "scan_stitch: chain $chain has [llength $names] flops"
}

if {[info exists scan_chain_file]} {
    set channel [open $scan_chain_file w]
    puts $channel [join $chain_text \n]
    close $channel
}
