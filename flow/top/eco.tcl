set closing_stage 1
source flow/top/setup.tcl
source flow/common/reports.tcl
source flow/top/clock_arrival.tcl
source flow/vrf_clock.cfg.tcl
# SETTINGS
# The drivers aim at eco_slew_target ps, the column gates are delayed below eco_gate_margin ps of
# enable slack, and hold recovery keeps hold_recovery_reserve ps beyond the hold margin.
set eco_slew_target 310
set eco_gate_margin 12
set hold_recovery_reserve 2
# Hold is repaired here with more margin than in the earlier stages, since the sign-off's and the
# flat run's extraction read hold worse than this stage's own: top-09's sign-off read +1.2 ps where
# this stage read +4.2 ps, and top-12's flat timing -0.2 ps at an input where it read +5.0 ps.
set eco_hold_margin 10

# ROUNDS
# The first round starts from the routed stage, the second from the first, for the slew misses
# that the first round's routes leave.
set eco_from $env(ECO_FROM)
set eco_to $env(ECO_TO)
load_stage $eco_from
set block [ord::get_db_block]
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set stage_dir $build_dir/$eco_to
set reports $stage_dir/reports
file mkdir $reports

# PARASITICS
# The repair times on extracted wires. The global route only gives the incremental route its start.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# from the timing it reads. Read before any wires, it picked a register 9 ps off the mean at the
# fast corner in top-07, and repair added hold cells at the outputs for it (run top-08). So the
# SDC is read again once the wires are extracted, and extracted again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
file mkdir $reports/before
report_stage $reports/before before

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# CLOCK BALANCE ON EXTRACTED WIRES
# The tree stage sets each spine group's chain of two cells on global routes, aimed
# extraction_lead ps late (flow/vrf_clock.cfg.tcl). The first round sets each chain again, cell by
# cell, on extracted wires, slice_port_lead ps after (forward) or before (return) its slice's port
# registers at both corners, with the same candidates and the same rule for the cell that drives
# registers.
proc chain_cells {prefix} {
    set cells {}
    foreach position {0 1} {
        set found {}
        foreach inst [$::block getInsts] {
            if {[string match ${prefix}_delay$position* [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "eco: [llength $found] cells named ${prefix}_delay$position"
        }
        lappend cells [lindex $found 0]
    }
    return $cells
}
proc driven_register_pins {cell} {
    set found {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [[$inst getMaster] isSequential]} {
            lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}
if {$eco_from eq "routed"} {
    foreach number {0 1 2 3} {
        foreach corner $flow_corners {
            set port($corner) [port_registers $number $corner]
        }
        foreach {kind name} {forward u_read_gate forward u_write_gate return u_return_gate forward forward_free} {
            set sign [expr {$kind eq "forward" ? 1 : -1}]
            set targets {}
            foreach corner $flow_corners {
                lappend targets $corner [expr {$port($corner) + $sign * $slice_port_lead}]
            }
            set cells [chain_cells clock_spine${number}_$name]
            set drivers {}
            if {$name eq "forward_free"} {
                set pins [driven_register_pins [lindex $cells 0]]
                set drivers $spine_register_drivers
            } else {
                set pins [gated_register_pins [$block findInst u_spine$number.$name.u_cell]]
            }
            if {![llength $pins]} {
                error "eco: no register behind clock_spine${number}_$name"
            }
            set pins [lmap pin $pins {get_pins $pin}]
            set sample [sampled $pins [expr {max(1, [llength $pins] / 64)}]]
            set was [join [lmap cell $cells {[$cell getMaster] getName}]]
            set cost_before [group_cost $sample $targets]
            foreach cell $cells {
                $cell setDoNotTouch 0
            }
            set cost [tune_chain $cells $sample $targets $drivers]
            foreach cell $cells {
                $cell setDoNotTouch 1
            }
            puts [format "eco: slice %d %s %s %d registers %.1f ps from target, then %.1f ps: %s to %s" $number $kind \
                $name [llength $pins] $cost_before $cost $was [join [lmap cell $cells {[$cell getMaster] getName}]]]
        }
    }
}

# STRONGER DRIVERS
# The routed misses of slew are single long wires behind small buffers and inverters. Each driver
# takes the smallest cell of its kind and threshold voltage with at least twice its drive. A whole
# repair of the design's limits here would buffer thousands of nets and reroute most of the top.
proc limit_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    return [dict values $drivers]
}
proc stronger_master {name} {
    if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> kind size fast suffix]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach candidate [get_lib_cells -quiet */${kind}x*_$suffix] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${kind}x(\[0-9\]+)f?_$suffix\$" $candidate_name -> candidate_size]} {
            continue
        }
        if {$candidate_size < 2 * $size} {
            continue
        }
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $candidate_name]} {
                set barred 1
            }
        }
        if {$barred} {
            continue
        }
        if {$best eq "" || $candidate_size < $best_size} {
            set best $candidate_name
            set best_size $candidate_size
        }
    }
    return $best
}
# The drivers aim a little under the kit's 320 ps: in top-08 sign-off's own extraction read one
# pin at 323 ps that this stage's read under 320.
set_max_transition $eco_slew_target [current_design]
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers [limit_drivers]
    puts "eco: round $round, [llength $drivers] drivers behind slew or load misses"
    set changed_round 0
    foreach cell $drivers {
        set stronger [stronger_master [get_property $cell ref_name]]
        if {$stronger ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
            incr upsized
            incr changed_round
        }
    }
    if {$changed_round == 0} {
        break
    }
}
puts "eco: $upsized drivers made stronger"

# COLUMN GATES
# wb_valid reaches the enables of the column's write gates through three cells from the west edge,
# and the gates are clocked early. Each gate that misses setup at its enable
# gets a delay cell ahead of its clock pin, which moves it and its registers later. Its input
# registers then need hold cells against wb_data, so only gates that miss are delayed.
# A gate is delayed once its enable has less than eco_gate_margin ps: in top-08 sign-off read
# gate 0's enable at -1.1 ps where this stage read +2.6 ps, and flat timing counts the port
# budgets from both levels' mean arrival, which in flat-03 lay 9.4 ps after the top's own, so that
# gate 1's enable, at +7.6 ps here, read -4.0 ps there.
set column_gate_delay BUFx2_ASAP7_75t_R
set delayed 0
foreach enable [get_pins -quiet u_request_pipe.gen_write_input*.u_gate.u_cell/ENA] {
    set slack [get_property $enable slack_max]
    puts "eco: [get_full_name $enable] setup slack [format %.1f $slack] ps"
    if {$slack >= $eco_gate_margin} {
        continue
    }
    set gate [get_cells -of_objects $enable]
    unset_dont_touch $gate
    foreach pin [get_pins -of_objects $gate] {
        if {[string match */CLK [get_full_name $pin]]} {
            incr delayed
            insert_buffer -buffer_cell $column_gate_delay -load_pins $pin \
                -buffer_name column_gate_delay$delayed -net_name column_gate_delay$delayed
            puts "eco: [get_full_name $enable] at [format %.1f $slack] ps, clock delayed"
        }
    }
    set_dont_touch $gate
}

# REPAIR
# Setup by sizing, then hold as extraction reads it.
repair_timing -setup -setup_margin 0 -skip_buffering
# What sizing leaves gets buffers as well: in top-09 a scan output's wire across the spine, from
# spine 3's last chain register to the west edge, missed by 8.9 ps after sizing.
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# HOLD CELL RECOVERY
# The tree and routed stages insert hold cells on estimated wires, and in top-08 many of them were
# not needed on extracted ones: the input registers' paths kept 35 ps of hold at FF and 60 ps at
# SS with two hold cells each. In the first round only, each chain of hold cells gives up those
# cells whose delay its end can spare at both corners, keeping the hold margin and
# hold_recovery_reserve ps more; the second round's fresh extraction then repairs any path that
# misses. Slack comes from the worst path through the chain's end, each cell's delay from the
# early arrivals at its pins, one corner at a time.
# {endpoint slack} of the worst hold path through the pin at the corner
proc corner_hold_slack {pin corner} {
    with_output_to_variable text [list report_checks -path_delay min -through $pin -corner $corner -format end -digits 3]
    if {![regexp -line {^(\S+).*\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint slack]} {
        error "eco: no hold path through [get_full_name $pin] at $corner"
    }
    return [list $endpoint $slack]
}
proc early_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set times {}
    foreach {all time} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $text] {
        lappend times $time
    }
    if {![llength $times]} {
        error "eco: no arrival at [get_full_name $pin] at $corner"
    }
    return [tcl::mathfunc::min {*}$times]
}
proc hold_cell {inst} {
    expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]}
}
# the hold cell that the net drives alone, if any
proc next_hold_cell {net} {
    if {[llength [$net getBTerms]]} {
        return NULL
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![hold_cell [[lindex $loads 0] getInst]]} {
        return NULL
    }
    return [[lindex $loads 0] getInst]
}
set removed {}
set rewired [dict create]
if {$eco_from eq "routed"} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![hold_cell $inst]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set head 1
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [hold_cell [$iterm getInst]] && [next_hold_cell $input] eq $inst} {
                set head 0
            }
        }
        if {!$head} {
            continue
        }
        set chain [list $inst]
        while {[set next [next_hold_cell [[[lindex $chain end] findITerm Y] getNet]]] ne "NULL"} {
            lappend chain $next
        }
        lappend chains $chain
    }
    # Chains that end at one endpoint, such as two inputs of one gate, share its budget.
    set budgets [dict create]
    foreach chain $chains {
        set end [get_pins [[lindex $chain end] getName]/Y]
        foreach corner $flow_corners {
            lassign [corner_hold_slack $end $corner] endpoint($corner) slack
            if {![dict exists $budgets $endpoint($corner) $corner]} {
                dict set budgets $endpoint($corner) $corner [expr {$slack - $eco_hold_margin - $hold_recovery_reserve}]
            }
        }
        foreach inst $chain {
            set name [$inst getName]
            set spare 1
            foreach corner $flow_corners {
                set delay($corner) [expr {[early_arrival [get_pins $name/Y] $corner] - [early_arrival [get_pins $name/A] $corner]}]
                if {$delay($corner) > [dict get $budgets $endpoint($corner) $corner]} {
                    set spare 0
                }
            }
            if {!$spare} {
                continue
            }
            foreach corner $flow_corners {
                dict set budgets $endpoint($corner) $corner [expr {[dict get $budgets $endpoint($corner) $corner] - $delay($corner)}]
            }
            lappend removed $name
            # the nets on both sides, one of which carries the joined net afterwards
            dict set rewired [[[$inst findITerm A] getNet] getName] 1
            dict set rewired [[[$inst findITerm Y] getNet] getName] 1
        }
    }
    if {[llength $removed]} {
        remove_buffers {*}[lmap name $removed {get_cells $name}]
    }
    puts "eco: [llength $removed] hold cells of [llength $chains] chains removed"
}
detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# and every net that a removed hold cell joined
foreach name [dict keys $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
# Saved ahead of extraction, which drops the router's patches.
save_stage $eco_to

# TIMING ON ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
file mkdir $reports/routed
report_stage $reports/routed $eco_to
