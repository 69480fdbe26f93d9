source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
source flow/common/clock_arrival.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir/reports
read_db $build_dir/placed/$design.odb
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SRAM BRANCH OFF THE TREE
# The tree builder would balance the 16 SRAM clock pins against the registers. Their own gate
# leaves the clock with them, and joins the root gate's clock net again once the register tree
# stands, to drive a branch of its own 25 ps ahead.
set sram_iterms {}
set sram_pins {}
set sram_net NULL
foreach macro [get_cells -filter "ref_name == $macro_master"] {
    set inst [$block findInst [get_full_name $macro]]
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$sram_net eq "NULL"} {
            set sram_net [$iterm getNet]
        } elseif {[$iterm getNet] ne $sram_net} {
            error "cts: [$inst getName] $name is not on [$sram_net getName] with the other SRAM clock pins"
        }
        lappend sram_iterms $iterm
        lappend sram_pins [get_pins [get_full_name $macro]/$name]
    }
}
set sram_gate [[$sram_net getFirstOutput] getInst]
if {![string match ICG* [[$sram_gate getMaster] getName]]} {
    error "cts: the SRAM clock pins are driven by [$sram_gate getName], which is no clock gate"
}
if {[llength [$sram_net getITerms]] != [llength $sram_iterms] + 1} {
    error "cts: [$sram_net getName] loads more than the SRAM clock pins"
}
foreach iterm $sram_iterms {
    $iterm disconnect
}
set clock_net [[$sram_gate findITerm CLK] getNet]
[$sram_gate findITerm CLK] disconnect
set root_gate {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend root_gate [$iterm getInst]
    }
}
if {[llength $root_gate] != 1} {
    error "cts: [llength $root_gate] clock gates beside [$sram_gate getName] on [$clock_net getName], one expected"
}
puts "cts: [$sram_gate getName] and the SRAM clock pins taken off the tree, root gate [$root_gate getName]"

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf [lindex $clock_tree_cells end] \
    -max_skew $clock_max_skew

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [register_clock_pins]
lassign [arrival_spread $registers slow] register_mean register_min register_max
puts [format "cts: registers at %.1f ps (%.1f to %.1f) after the tree" $register_mean $register_min $register_max]

# SRAM BRANCH
# The SRAM gate stands at the south end of the banks, in the middle, and feeds one buffer beside
# the clock pins of each macro, at the north end of its bank channel. The branch is then two
# stages deep against the register tree's six or seven, and the tree itself keeps its balance.
# The pins load 25 fF each, so the buffers sit beside them and only their small inputs hang on
# the long wire; the buffers' size tunes the arrival.
[$sram_gate findITerm CLK] connect [[$root_gate findITerm CLK] getNet]
$sram_gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
$sram_net setSigType CLOCK
set die [$block getDieArea]
set macro_bottom [$die yMax]
foreach iterm $sram_iterms {
    set macro_bottom [expr {min($macro_bottom, [[[$iterm getInst] getBBox] yMin])}]
}
$sram_gate setLocation [expr {([$die xMax] - [$die xMin]) / 2}] [expr {$macro_bottom - 2000}]
$sram_gate setPlacementStatus PLACED
# Each buffer feeds 50 fF at the clock rate, so it stands on a strap column of M5, where the
# rails have their via stack, not at the channel's end.
set strap_columns {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend strap_columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set strap_columns [lsort -integer -unique $strap_columns]
set branch {}
foreach {read_clock write_clock} $sram_iterms {
    set macro [$read_clock getInst]
    regsub {\..*$} [$macro getName] {} bank_name
    set net [odb::dbNet_create $block clock_sram_$bank_name]
    $net setSigType CLOCK
    # an instance and a net of one name are ambiguous in a parasitics file
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_cells end]] clock_sram_buffer_$bank_name]
    [$buffer findITerm A] connect $sram_net
    [$buffer findITerm Y] connect $net
    $read_clock connect $net
    $write_clock connect $net
    set read_box [$read_clock getBBox]
    set write_box [$write_clock getBBox]
    set x [expr {([$read_box xMin] + [$write_box xMax]) / 2}]
    set y [expr {min([$read_box yMin], [$write_box yMin]) - 1000}]
    set macro_box [$macro getBBox]
    set side [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set column {}
    foreach strap $strap_columns {
        if {($strap - $x) * $side >= 1000 && ($column eq {} || abs($strap - $x) < abs($column - $x))} {
            set column $strap
        }
    }
    if {$column eq {}} {
        error "cts: no M5 strap column beside [$macro getName]"
    }
    set x [expr {$column - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend branch $buffer
}
detailed_placement

# SIZE
proc sram_lead {} {
    estimate_parasitics -placement
    lassign [arrival_spread [register_clock_pins] slow] register_mean
    lassign [arrival_spread $::sram_pins slow] sram_mean sram_min sram_max
    return [list [expr {$register_mean - $sram_mean}] $register_mean $sram_min $sram_max]
}
proc set_branch {cell} {
    foreach buffer $::branch {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
}
set best_cell [lindex $sram_clock_cells end]
set best_miss 1e9
foreach cell $sram_clock_cells {
    set_branch $cell
    lassign [sram_lead] lead register_mean sram_min sram_max
    puts [format "cts: SRAM pins %.1f ps ahead of the registers (%.1f), %.1f to %.1f, by %s" \
        $lead $register_mean $sram_min $sram_max $cell]
    set miss [expr {$lead - $sram_lead}]
    if {abs($miss) < abs($best_miss)} {
        set best_cell $cell
        set best_miss $miss
    }
}
set_branch $best_cell
lappend branch $sram_gate
foreach inst $branch {
    $inst setDoNotTouch 1
}

# REPAIR
estimate_parasitics -placement
source flow/common/reports.tcl
foreach corner $flow_corners {
    puts "cts: hold misses before repair at $corner: [report_hold_ends $stage_dir/reports/hold_ends_$corner.txt $corner]"
}
repair_timing -setup
# The kit's delay cells hold more per area than buffers; only hold repair gets them.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# REPORTS
report_stage $stage_dir/reports cts
set channel [open $stage_dir/reports/clock.txt w]
foreach corner $flow_corners {
    set registers [register_clock_pins]
    lassign [arrival_spread $registers $corner] mean low high
    set line [format "%s registers mean %.1f min %.1f max %.1f spread %.1f ps" $corner $mean $low $high [expr {$high - $low}]]
    puts "cts: $line"
    puts $channel $line
    lassign [arrival_spread $sram_pins $corner] sram_mean sram_low sram_high
    set line [format "%s SRAM pins mean %.1f min %.1f max %.1f lead %.1f ps" $corner $sram_mean $sram_low $sram_high [expr {$mean - $sram_mean}]]
    puts "cts: $line"
    puts $channel $line
}
close $channel

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
