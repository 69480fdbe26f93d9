VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overflow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27000 27000 ) ;
END DESIGN
