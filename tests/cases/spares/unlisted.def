VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - PHY_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 0 ) N ;
    - FILLER_0_4 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 10000 540 ) N ;
    - u_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_clkbuf BUFx2_ASAP7_75t_SL + PLACED ( 6000 2430 ) FS ;
    - u_sebuf BUFx2_ASAP7_75t_SL + PLACED ( 3000 2700 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 24000 2700 ) N ;
    - u_ram fakeregfile_128x64 + FIXED ( 30000 0 ) N ;
    - spare_c0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - spare_c0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 4162 1080 ) N ;
    - spare_c0_nand2_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 4324 1080 ) N ;
    - spare_c0_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 4540 1080 ) N ;
    - spare_c0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 1350 ) FS ;
    - spare_c1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - spare_c1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 20162 1080 ) N ;
    - spare_c1_nand2_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 20324 1080 ) N ;
    - spare_c1_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 20540 1080 ) N ;
    - spare_c1_nor2_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 20702 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 540 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 1080 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 2700 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 3240 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 3780 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 40000 3780 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 40000 2700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 18 ;
    - a ( PIN a ) ( u_nand A ) + USE SIGNAL ;
    - b ( PIN b ) ( u_nand B ) ( u_inv A ) + USE SIGNAL ;
    - n_d0 ( u_nand Y ) ( u_ff0 D ) + USE SIGNAL
      + ROUTED M2 ( 1100 600 ) ( 2100 * )
      NEW M1 ( 2100 600 ) VIA12 ;
    - n_d1 ( u_inv Y ) ( u_ff1 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clk_leaf ( u_clkbuf Y ) ( u_ff0 CLK ) ( u_ff1 CLK )
      ( spare_c0_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ff0 SE ) ( u_sebuf A ) + USE SIGNAL ;
    - scan_en_buf ( u_sebuf Y ) ( u_ff1 SE ) ( spare_c0_flop_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_ff0 SI ) + USE SIGNAL ;
    - chain_0 ( u_ff0 QN ) ( spare_c0_flop_0 SI ) ( u_buf A ) + USE SIGNAL ;
    - chain_1 ( spare_c0_flop_0 QN ) ( u_ff1 SI ) + USE SIGNAL ;
    - scan_out ( u_ff1 QN ) ( PIN scan_out ) + USE SIGNAL ;
    - y ( u_buf Y ) ( PIN y ) + USE SIGNAL ;
    - c0_one ( spare_c0_tiehi H ) ( spare_c0_nand2_0 A ) ( spare_c0_nand2_0 B ) + USE SIGNAL ;
    - c0_zero ( spare_c0_tielo L ) ( spare_c0_inv_0 A ) ( spare_c0_flop_0 D ) + USE SIGNAL ;
    - c0_open ( spare_c0_inv_0 Y ) + USE SIGNAL ;
    - c1_one ( spare_c1_tiehi H ) ( spare_c1_nand2_0 A ) ( spare_c1_inv_0 A ) + USE SIGNAL ;
    - c1_zero ( spare_c1_tielo L ) ( spare_c1_nand2_0 B ) ( spare_c1_nor2_0 A ) ( spare_c1_nor2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
