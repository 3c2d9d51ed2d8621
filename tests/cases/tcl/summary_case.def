VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN summary_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 12600 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 120 BY 1 STEP 480 0 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 5 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 3 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 4 ;
    - a1 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - b1 sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
    - b2 sg13g2_inv_1 + PLACED ( 38400 3780 ) N ;
    - a2 sg13g2_inv_1 + PLACED ( 43200 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 3780 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 6720 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 1260 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 59000 10080 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 59000 2100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 58560 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 58560 3780 ) ;
END SPECIALNETS
NETS 6 ;
    - in_a ( PIN in_a ) ( a1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 6720 ) ( 5280 6720 ) Via2_XY
      NEW Metal2 ( 5280 6720 ) ( 5280 5460 ) Via1_XY ;
    - na ( a1 Y ) ( a2 A ) + USE SIGNAL
      + ROUTED Metal1 ( 5760 5000 ) Via1_XY
      NEW Metal2 ( 5760 5000 ) ( 5760 11760 ) Via2_XY
      NEW Metal3 ( 5760 11760 ) ( 43680 11760 ) Via2_XY
      NEW Metal2 ( 43680 11760 ) ( 43680 5460 ) Via1_XY ;
    - out_a ( PIN out_a ) ( a2 Y ) + USE SIGNAL
      + ROUTED Metal1 ( 44160 5000 ) Via1_XY
      NEW Metal2 ( 44160 5000 ) ( 44160 10080 ) Via2_XY
      NEW Metal3 ( 44160 10080 ) ( 59000 10080 ) ;
    - in_b ( PIN in_b ) ( b1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 1260 ) ( 10080 1260 ) Via2_XY
      NEW Metal2 ( 10080 1260 ) ( 10080 5460 ) Via1_XY ;
    - nb ( b1 Y ) ( b2 A ) + USE SIGNAL
      + ROUTED Metal1 ( 10560 5000 ) Via1_XY
      NEW Metal2 ( 10560 5000 ) ( 10560 9240 ) Via2_XY
      NEW Metal3 ( 10560 9240 ) ( 38880 9240 ) Via2_XY
      NEW Metal2 ( 38880 9240 ) ( 38880 5460 ) Via1_XY ;
    - out_b ( PIN out_b ) ( b2 Y ) + USE SIGNAL
      + ROUTED Metal1 ( 39360 5000 ) Via1_XY
      NEW Metal2 ( 39360 5000 ) ( 39360 2100 ) Via2_XY
      NEW Metal3 ( 39360 2100 ) ( 59000 2100 ) ;
END NETS
END DESIGN
