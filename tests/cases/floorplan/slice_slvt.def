VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107136 39690 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1984 BY 147 STEP 54 270 ;
TRACKS X 0 DO 2976 STEP 36 LAYER M2 ;
COMPONENTS 38 ;
    - u_bank0_0.u_macro fakeregfile_128x64 + FIXED ( 0 6090 ) FN ;
    - u_bank0_1.u_macro fakeregfile_128x64 + FIXED ( 18424 6090 ) N ;
    - u_bank1_0.u_macro fakeregfile_128x64 + FIXED ( 26784 6090 ) FN ;
    - u_bank1_1.u_macro fakeregfile_128x64 + FIXED ( 45208 6090 ) N ;
    - u_bank2_0.u_macro fakeregfile_128x64 + FIXED ( 53568 6090 ) FN ;
    - u_bank2_1.u_macro fakeregfile_128x64 + FIXED ( 71992 6090 ) N ;
    - u_bank3_0.u_macro fakeregfile_128x64 + FIXED ( 80352 6090 ) FN ;
    - u_bank3_1.u_macro fakeregfile_128x64 + FIXED ( 98776 6090 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 107028 0 ) FN ;
    - u_chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_chain2_a SDFHx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - u_chain3_a SDFHx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
    - u_chain4_a SDFHx1_ASAP7_75t_R + PLACED ( 21600 1080 ) N ;
    - u_chain5_a SDFHx1_ASAP7_75t_R + PLACED ( 25920 1080 ) N ;
    - u_chain6_a SDFHx1_ASAP7_75t_R + PLACED ( 30240 1080 ) N ;
    - u_chain7_a SDFHx1_ASAP7_75t_R + PLACED ( 34560 1080 ) N ;
    - u_chain8_a SDFHx1_ASAP7_75t_R + PLACED ( 38880 1080 ) N ;
    - u_chain9_a SDFHx1_ASAP7_75t_R + PLACED ( 43200 1080 ) N ;
    - input0 BUFx2_ASAP7_75t_R + PLACED ( 3510 270 ) FS ;
    - u_logic BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - u_logic_sl INVx1_ASAP7_75t_SL + PLACED ( 7020 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 8100 1620 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - u_fast0 BUFx2_ASAP7_75t_SL + PLACED ( 10800 2160 ) N ;
    - u_fast1 BUFx2_ASAP7_75t_SL + PLACED ( 11340 2160 ) N ;
    - u_fast2 BUFx2_ASAP7_75t_SL + PLACED ( 11880 2160 ) N ;
    - u_fast3 BUFx2_ASAP7_75t_SL + PLACED ( 12420 2160 ) N ;
    - u_fast4 BUFx2_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
    - u_fast5 BUFx2_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - u_fast6 BUFx2_ASAP7_75t_SL + PLACED ( 14040 2160 ) N ;
    - u_fast7 BUFx2_ASAP7_75t_SL + PLACED ( 14580 2160 ) N ;
    - u_fast8 BUFx2_ASAP7_75t_SL + PLACED ( 15120 2160 ) N ;
    - u_fast9 BUFx2_ASAP7_75t_SL + PLACED ( 15660 2160 ) N ;
    - u_fast10 BUFx2_ASAP7_75t_SL + PLACED ( 16200 2160 ) N ;
    - u_fast11 BUFx2_ASAP7_75t_SL + PLACED ( 16740 2160 ) N ;
END COMPONENTS
PINS 24 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 16 3000 ) N
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 107120 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 16 4000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 27996 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 25020 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 3510 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 30528 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 5526 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 32544 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 7542 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 34560 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 9558 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 36576 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 11574 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 38592 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 13590 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 40608 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 15606 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 42624 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 17622 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 44640 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 19638 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 46656 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 21654 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 48672 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 3000 ) ( 107136 3000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 4000 ) ( 107136 4000 ) ;
END SPECIALNETS
NETS 26 ;
    - clk ( PIN clk ) ( u_chain0_a CLK ) ( u_chain0_b CLK ) ( u_chain1_a CLK ) ( u_chain2_a CLK ) ( u_chain3_a CLK ) ( u_chain4_a CLK ) ( u_chain5_a CLK ) ( u_chain6_a CLK ) ( u_chain7_a CLK ) ( u_chain8_a CLK ) ( u_chain9_a CLK ) + USE CLOCK
      + ROUTED M5 ( 27996 100 ) ( * 1215 ) VIA45
      NEW M4 ( 27996 1215 ) ( 4320 * ) VIA34
      NEW M2 ( 4320 1215 ) ( 9000 * ) ;
    - scan_en ( PIN scan_en ) ( u_chain0_a SE ) ( u_chain0_b SE ) ( u_chain1_a SE ) ( u_chain2_a SE ) ( u_chain3_a SE ) ( u_chain4_a SE ) ( u_chain5_a SE ) ( u_chain6_a SE ) ( u_chain7_a SE ) ( u_chain8_a SE ) ( u_chain9_a SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input0 A ) + USE SIGNAL ;
    - net_scan0 ( input0 Y ) ( u_chain0_a SI ) + USE SIGNAL ;
    - chain0_middle ( u_chain0_a QN ) ( u_logic A ) ( u_chain0_b SI ) + USE SIGNAL ;
    - logic_out ( u_logic Y ) ( u_logic_sl A ) ( hold1 A ) + USE SIGNAL ;
    - logic_held ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0_b QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_a SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1_a QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_a SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2_a QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_a SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3_a QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_a SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain4_a QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_a SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain5_a QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_a SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6_a QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_a SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7_a QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8_a SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_chain8_a QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain9_a SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_chain9_a QN ) + USE SIGNAL ;
END NETS
END DESIGN
