VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overlap_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40320 ) ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 96 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 96 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 96 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 96 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 96 STEP 420 LAYER Metal5 ;
PINS 2 ;
    - s_i + NET s + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -100 ) ( 100 100 )
        + FIXED ( 60000 21420 ) N ;
    - s_o + NET s + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -100 ) ( 100 100 )
        + FIXED ( 110000 21420 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED Metal5 1200 + SHAPE STRIPE ( 1000 20160 ) ( 119000 20160 ) ;
END SPECIALNETS
NETS 1 ;
    - s ( PIN s_i ) ( PIN s_o ) + USE SIGNAL
      + ROUTED Metal5 ( 60000 21420 ) ( 110000 21420 ) ;
END NETS
END DESIGN
