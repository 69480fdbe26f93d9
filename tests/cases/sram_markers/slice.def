VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110592 95310 ) ;
COMPONENTS 2 ;
    - u_bank0_0.u_macro fakeregfile_128x64 + FIXED ( 0 61440 ) FN ;
    - u_bank0_1.u_macro fakeregfile_128x64 + FIXED ( 19288 61440 ) N ;
END COMPONENTS
END DESIGN
