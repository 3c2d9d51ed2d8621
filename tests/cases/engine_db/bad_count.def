VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_count ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 3 ;
    - u1 sg13g2_inv_1 + PLACED ( 10000 3780 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 20000 3780 ) N ;
END COMPONENTS
END DESIGN
