VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 25000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 35000 25000 ) FS ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 25200 * )
      NEW M1 ( 1200 1200 ) VIA12 ;
    - n2 ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 25200 1400 ) ( 26000 * ) ;
END NETS
END DESIGN
