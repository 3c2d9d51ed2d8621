VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 10000 3780 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 20000 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10500 4000 ) ( * 6000 )
      NEW Metal3 ( 10500 6000 ) ( 20500 * )
      NEW Metal2 ( 20500 6000 ) ( * 4000 )
      NEW Metal2 ( 10500 6000 ) Via9_XX
      ;
END NETS
END DESIGN
