VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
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
END DESIGN
