# OUTPUTS
# platform_dir            kit folder
# vt_list                 flavours, primary first
# tech_lef, cell_lefs     technology and cell LEF
# lib_files(CORNER)       cell Liberty by corner
# corner_suffix(CORNER)   kit's corner names
# dont_use                barred cells
# scan_twin(FLOP)         scan flop for each flop
# hold_cells              delay cells for hold repair
# site, tap_cell, tie_high, tie_low, fill_cells, hold_buffer, port_buffer, clock_buffers
# rc_file, rcx_rules, tracks_file

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![info exists vt_list]} {
    set vt_list {R L SL}
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# LIBERTY BY CORNER
array set corner_suffix {slow SS typical TT fast FF}
foreach kit_corner {slow typical fast} {
    set suffix $corner_suffix($kit_corner)
    set lib_files($kit_corner) {}
    foreach vt $vt_list {
        set lib $platform_dir/lib/NLDM
        lappend lib_files($kit_corner) \
            $lib/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz \
            $lib/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    }
}

# DONT USE
# DFFHQx4 stores Q and has no scan twin of the same polarity, the falling-edge, set-reset and
# scan flops stay out of synthesis, and the fractional drives follow the kit's choice for routing.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    DFFASRHQN*_ASAP7*
    SDF*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
}

# SCAN TWINS
# SDFH stores what D or SI gives and drives QN only, as DFFHQN does.
foreach vt $vt_list {
    foreach size {1 2 3} {
        set scan_twin(DFFHQNx${size}_ASAP7_75t_$vt) SDFHx${size}_ASAP7_75t_$vt
    }
}

# CELLS
set primary_vt [lindex $vt_list 0]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set port_buffer BUFx2_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_$primary_vt
set hold_cells {}
foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$primary_vt
}
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt]
set fill_cells {}
foreach vt $vt_list {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# PARASITICS AND TRACKS
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl
