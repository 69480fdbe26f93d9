VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 279720 327240 ) ;
COMPONENTS 2 ;
    - u_slice0 vrf_slice + FIXED ( 46224 230850 ) N ;
    - u_slice1 vrf_slice + FIXED ( 46224 1080 ) FS ;
END COMPONENTS
END DESIGN
