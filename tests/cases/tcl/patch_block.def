VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 11340 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 38 BY 1 STEP 480 0 ;
TRACKS X 480 DO 42 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 27 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 42 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 27 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 42 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 27 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 42 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 27 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 42 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 27 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 8 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 4 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 5 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 3 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 7680 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 3780 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 6720 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 19000 7140 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 19200 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 19200 3780 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 6720 ) ( 5280 6720 ) Via2_XY
      NEW Metal2 ( 5280 6720 ) ( 5280 5460 ) Via1_XY
      NEW Metal2 ( 5280 5460 ) RECT ( -100 -570 100 0 ) ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal1 ( 5760 5000 ) Via1_XY
      NEW Metal2 ( 5760 5000 ) ( 5760 6300 ) Via2_XY
      NEW Metal3 ( 5760 6300 ) ( 8160 6300 ) Via2_XY
      NEW Metal2 ( 8160 6300 ) ( 8160 5460 ) Via1_XY
      NEW Metal2 ( 5760 5000 ) RECT ( -100 -570 100 0 )
      NEW Metal2 ( 8160 5460 ) RECT ( -100 -570 100 0 )
      NEW Metal3 ( 8160 6300 ) RECT ( -300 -100 100 100 ) ;
    - out ( PIN out ) ( u2 Y ) + USE SIGNAL
      + ROUTED Metal1 ( 8640 5000 ) Via1_XY
      NEW Metal2 ( 8640 5000 ) ( 8640 7140 ) Via2_XY
      NEW Metal3 ( 8640 7140 ) ( 19000 7140 )
      NEW Metal2 ( 8640 5000 ) RECT ( -100 -570 100 0 ) ;
END NETS
END DESIGN
