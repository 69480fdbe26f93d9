source flow/vrf_slice.cfg.tcl
source flow/common/setup.tcl
set stage_dir $build_dir/pdn
file mkdir $stage_dir
read_db $build_dir/floorplan/$design.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 straps north-south over cells and macros alike, and
# M6 straps east-west that are the slice's supply pins, for the top's M7 to reach by vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The bank channels' rows are 9.8 um long. At a 5.4 um pitch one strap pair crossed them, and
# an SRAM clock buffer at a channel's end fed 4 to 5 um of rail, whose M1 and M2 (70 and 46
# ohm/um at 18 nm, 28 in parallel) dropped 5 mV, 0.7% of the supply, at the slice's 27 mW. At
# 2.7 um, three or four pairs cross each channel and no cell is more than 1.35 um of rail
# (38 ohm) from a via stack, the port buffers' rows at the pin field get twice the stacks, and
# the macros' M4 bars twice the vias to M5. The straps stay 0.12 um wide, two and a half M5
# tracks, so that signals keep 85% of M5.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# The via stacks from the rails to M5 sit on the M3 and M4 tracks, so that each takes one
# horizontal M4 track, not two, from the signals crossing the strap columns.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width; the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY PINS ON M6 ALONE
# The rails end on the die's west and east edges, and their ends become pin shapes too. The
# top reaches the slice on the M6 straps only, so the pins keep just those.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M6"} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $kept] == 0} {
            error "pdn: a pin of $supply has no shape on M6"
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
    }
}

# EVERY MACRO ON THE GRID
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName] [[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# CHECKPOINT
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
