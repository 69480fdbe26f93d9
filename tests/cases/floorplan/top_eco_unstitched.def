VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57056 42660 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1016 BY 150 STEP 54 270 ;
REGIONS 1 ;
    - west_control ( 1080 1080 ) ( 10800 41580 ) ;
END REGIONS
COMPONENTS 30 ;
    - u_slice0 vrf_slice + FIXED ( 10800 26460 ) N ;
    - u_slice1 vrf_slice + FIXED ( 10800 1080 ) FS ;
    - u_slice2 vrf_slice + FIXED ( 35888 26460 ) N ;
    - u_slice3 vrf_slice + FIXED ( 35888 1080 ) FS ;
    - u_top_chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_top_chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - u_top_chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - u_top_chain2_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - u_top_chain3_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - u_top_chain4_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 6480 ) N ;
    - u_top_chain5_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 7560 ) N ;
    - u_top_chain6_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 8640 ) N ;
    - u_top_chain7_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 9720 ) N ;
    - u_top_chain8_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 10800 ) N ;
    - u_top_chain9_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 11880 ) N ;
    - u_top_chain10_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 12960 ) N ;
    - u_top_chain11_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 14040 ) N ;
    - u_top_chain12_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 15120 ) N ;
    - u_top_chain13_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 16200 ) N ;
    - u_top_chain14_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 17280 ) N ;
    - u_top_chain15_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 18360 ) N ;
    - input16 BUFx2_ASAP7_75t_R + PLACED ( 1620 30240 ) N ;
    - output16 BUFx2_ASAP7_75t_R + PLACED ( 2160 30240 ) N ;
    - u_decode NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 30240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3780 30510 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4320 30510 ) N ;
    - u_eco_protect_q SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 4860 2430 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 114 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 21330 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 10578 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 10770 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 10962 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 11154 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 11346 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 11538 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 11730 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 11922 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 12114 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 12306 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 12498 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 12690 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 12882 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 13074 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 13266 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 13458 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 13650 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 13842 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 14034 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 14226 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 14418 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 14610 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 14802 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 14994 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 15186 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 15378 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 15570 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 15762 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 15954 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 16146 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 16338 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 16530 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 16722 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 16914 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 17106 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 17298 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 17490 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 17682 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 17874 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 18066 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 18258 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 18450 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 18642 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 18834 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 19026 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 19218 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 19410 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 19602 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 19794 ) N ;
    - scan_in[49] + NET scan_in[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 19986 ) N ;
    - scan_in[50] + NET scan_in[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 20178 ) N ;
    - scan_in[51] + NET scan_in[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 20370 ) N ;
    - scan_in[52] + NET scan_in[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 20562 ) N ;
    - scan_in[53] + NET scan_in[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 20754 ) N ;
    - scan_in[54] + NET scan_in[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 20946 ) N ;
    - scan_in[55] + NET scan_in[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 21138 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 21522 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 21714 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 21906 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 22098 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 22290 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 22482 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 22674 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 22866 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 23058 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 23250 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 23442 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 23634 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 23826 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 24018 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 24210 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 24402 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 24594 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 24786 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 24978 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 25170 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 25362 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 25554 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 25746 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 25938 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 26130 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 26322 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 26514 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 26706 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 26898 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 27090 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 27282 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 27474 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 27666 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 27858 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 28050 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 28242 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 28434 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 28626 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 28818 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 29010 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 29202 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 29394 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 29586 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 29778 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 29970 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 30162 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 30354 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 30546 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 30738 ) N ;
    - scan_out[49] + NET scan_out[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 30930 ) N ;
    - scan_out[50] + NET scan_out[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 31122 ) N ;
    - scan_out[51] + NET scan_out[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 31314 ) N ;
    - scan_out[52] + NET scan_out[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 31506 ) N ;
    - scan_out[53] + NET scan_out[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 31698 ) N ;
    - scan_out[54] + NET scan_out[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 31890 ) N ;
    - scan_out[55] + NET scan_out[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 32082 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 32274 ) N ;
END PINS
BLOCKAGES 11 ;
    - LAYER M1 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M2 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M3 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M4 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M5 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M6 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M7 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M8 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER M9 RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - LAYER Pad RECT ( 47120 16200 ) ( 57056 26460 ) ;
    - PLACEMENT RECT ( 47120 16200 ) ( 57056 26460 ) ;
END BLOCKAGES
NETS 118 ;
    - clk ( PIN clk ) ( u_top_chain0_a CLK ) ( u_top_chain0_b CLK ) ( u_top_chain1_a CLK ) ( u_top_chain2_a CLK ) ( u_top_chain3_a CLK ) ( u_top_chain4_a CLK ) ( u_top_chain5_a CLK ) ( u_top_chain6_a CLK ) ( u_top_chain7_a CLK ) ( u_top_chain8_a CLK ) ( u_top_chain9_a CLK ) ( u_top_chain10_a CLK ) ( u_top_chain11_a CLK ) ( u_top_chain12_a CLK ) ( u_top_chain13_a CLK ) ( u_top_chain14_a CLK ) ( u_top_chain15_a CLK ) ( u_eco_protect_q CLK ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) + USE CLOCK
      + ROUTED M4 ( 300 21330 ) ( 2160 * ) VIA45 NEW M5 ( 2160 21330 ) ( * 3000 ) NEW M4 ( 2160 3000 ) ( 2700 * ) ;
    - scan_en ( PIN scan_en ) ( u_top_chain0_a SE ) ( u_top_chain0_b SE ) ( u_top_chain1_a SE ) ( u_top_chain2_a SE ) ( u_top_chain3_a SE ) ( u_top_chain4_a SE ) ( u_top_chain5_a SE ) ( u_top_chain6_a SE ) ( u_top_chain7_a SE ) ( u_top_chain8_a SE ) ( u_top_chain9_a SE ) ( u_top_chain10_a SE ) ( u_top_chain11_a SE ) ( u_top_chain12_a SE ) ( u_top_chain13_a SE ) ( u_top_chain14_a SE ) ( u_top_chain15_a SE ) ( u_eco_protect_q SE ) ( u_slice0 scan_en ) ( u_slice1 scan_en ) ( u_slice2 scan_en ) ( u_slice3 scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_top_chain0_a SI ) + USE SIGNAL ;
    - top_chain0_middle ( u_top_chain0_a QN ) ( u_top_chain0_b SI ) ( u_decode A ) ( hold1 A ) + USE SIGNAL ;
    - held ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_top_chain0_b QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_top_chain1_a SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_top_chain1_a QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_top_chain2_a SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_top_chain2_a QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_top_chain3_a SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_top_chain3_a QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_top_chain4_a SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_top_chain4_a QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_top_chain5_a SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_top_chain5_a QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_top_chain6_a SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_top_chain6_a QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_top_chain7_a SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_top_chain7_a QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_top_chain8_a SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_top_chain8_a QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_top_chain9_a SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_top_chain9_a QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_top_chain10_a SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_top_chain10_a QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_top_chain11_a SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_top_chain11_a QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_top_chain12_a SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_top_chain12_a QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_top_chain13_a SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_top_chain13_a QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_top_chain14_a SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_top_chain14_a QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_top_chain15_a SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_top_chain15_a QN ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( input16 A ) + USE SIGNAL ;
    - net_scan16 ( input16 Y ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - net_out16 ( u_slice0 scan_out[0] ) ( output16 A ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( output16 Y ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_slice0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_slice0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_slice0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_slice0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_slice0 scan_in[4] ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_slice0 scan_out[4] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_slice0 scan_in[5] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_slice0 scan_out[5] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_slice0 scan_in[6] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_slice0 scan_out[6] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_slice0 scan_in[7] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_slice0 scan_out[7] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_slice0 scan_in[8] ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( u_slice0 scan_out[8] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_slice0 scan_in[9] ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( u_slice0 scan_out[9] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( u_slice1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( u_slice1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( u_slice1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_slice1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( u_slice1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_slice1 scan_in[4] ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( u_slice1 scan_out[4] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_slice1 scan_in[5] ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( u_slice1 scan_out[5] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_slice1 scan_in[6] ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( u_slice1 scan_out[6] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_slice1 scan_in[7] ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( u_slice1 scan_out[7] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_slice1 scan_in[8] ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( u_slice1 scan_out[8] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_slice1 scan_in[9] ) + USE SIGNAL ;
    - scan_out[35] ( PIN scan_out[35] ) ( u_slice1 scan_out[9] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[36] ( PIN scan_out[36] ) ( u_slice2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[37] ( PIN scan_out[37] ) ( u_slice2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( u_slice2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[38] ( PIN scan_out[38] ) ( u_slice2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_slice2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[39] ( PIN scan_out[39] ) ( u_slice2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( u_slice2 scan_in[4] ) + USE SIGNAL ;
    - scan_out[40] ( PIN scan_out[40] ) ( u_slice2 scan_out[4] ) + USE SIGNAL ;
    - scan_in[41] ( PIN scan_in[41] ) ( u_slice2 scan_in[5] ) + USE SIGNAL ;
    - scan_out[41] ( PIN scan_out[41] ) ( u_slice2 scan_out[5] ) + USE SIGNAL ;
    - scan_in[42] ( PIN scan_in[42] ) ( u_slice2 scan_in[6] ) + USE SIGNAL ;
    - scan_out[42] ( PIN scan_out[42] ) ( u_slice2 scan_out[6] ) + USE SIGNAL ;
    - scan_in[43] ( PIN scan_in[43] ) ( u_slice2 scan_in[7] ) + USE SIGNAL ;
    - scan_out[43] ( PIN scan_out[43] ) ( u_slice2 scan_out[7] ) + USE SIGNAL ;
    - scan_in[44] ( PIN scan_in[44] ) ( u_slice2 scan_in[8] ) + USE SIGNAL ;
    - scan_out[44] ( PIN scan_out[44] ) ( u_slice2 scan_out[8] ) + USE SIGNAL ;
    - scan_in[45] ( PIN scan_in[45] ) ( u_slice2 scan_in[9] ) + USE SIGNAL ;
    - scan_out[45] ( PIN scan_out[45] ) ( u_slice2 scan_out[9] ) + USE SIGNAL ;
    - scan_in[46] ( PIN scan_in[46] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[46] ( PIN scan_out[46] ) ( u_slice3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[47] ( PIN scan_in[47] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[47] ( PIN scan_out[47] ) ( u_slice3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[48] ( PIN scan_in[48] ) ( u_slice3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[48] ( PIN scan_out[48] ) ( u_slice3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[49] ( PIN scan_in[49] ) ( u_slice3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[49] ( PIN scan_out[49] ) ( u_slice3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[50] ( PIN scan_in[50] ) ( u_slice3 scan_in[4] ) + USE SIGNAL ;
    - scan_out[50] ( PIN scan_out[50] ) ( u_slice3 scan_out[4] ) + USE SIGNAL ;
    - scan_in[51] ( PIN scan_in[51] ) ( u_slice3 scan_in[5] ) + USE SIGNAL ;
    - scan_out[51] ( PIN scan_out[51] ) ( u_slice3 scan_out[5] ) + USE SIGNAL ;
    - scan_in[52] ( PIN scan_in[52] ) ( u_slice3 scan_in[6] ) + USE SIGNAL ;
    - scan_out[52] ( PIN scan_out[52] ) ( u_slice3 scan_out[6] ) + USE SIGNAL ;
    - scan_in[53] ( PIN scan_in[53] ) ( u_slice3 scan_in[7] ) + USE SIGNAL ;
    - scan_out[53] ( PIN scan_out[53] ) ( u_slice3 scan_out[7] ) + USE SIGNAL ;
    - scan_in[54] ( PIN scan_in[54] ) ( u_slice3 scan_in[8] ) + USE SIGNAL ;
    - scan_out[54] ( PIN scan_out[54] ) ( u_slice3 scan_out[8] ) + USE SIGNAL ;
    - scan_in[55] ( PIN scan_in[55] ) ( u_slice3 scan_in[9] ) + USE SIGNAL ;
    - scan_out[55] ( PIN scan_out[55] ) ( u_slice3 scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
