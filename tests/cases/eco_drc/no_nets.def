VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 25000 1080 ) N ;
    - eco_cell1 BUFx2_ASAP7_75t_R + PLACED ( 22000 21000 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 35000 25000 ) FS ;
END COMPONENTS
END DESIGN
