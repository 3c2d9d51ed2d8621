VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN window_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 12600 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 162 BY 1 STEP 480 0 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 35 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 5 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 20 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 3 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 13 ;
    - x1 sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
    - a3 sg13g2_inv_1 + PLACED ( 24000 3780 ) N ;
    - a0 sg13g2_inv_1 + PLACED ( 30240 3780 ) N ;
    - a1 sg13g2_inv_1 + PLACED ( 31680 3780 ) N ;
    - a2 sg13g2_inv_1 + PLACED ( 33120 3780 ) N ;
    - a4 sg13g2_inv_1 + PLACED ( 34560 3780 ) N ;
    - b0 sg13g2_inv_1 + PLACED ( 36000 3780 ) N ;
    - b1 sg13g2_inv_1 + PLACED ( 37440 3780 ) N ;
    - b2 sg13g2_inv_1 + PLACED ( 38880 3780 ) N ;
    - b4 sg13g2_inv_1 + PLACED ( 40320 3780 ) N ;
    - b3 sg13g2_inv_1 + PLACED ( 48000 3780 ) N ;
    - g2 sg13g2_nand2_1 + PLACED ( 60000 3780 ) N ;
    - g1 sg13g2_nand4_1 + PLACED ( 72000 3780 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 3780 ) N ;
    - p3 + NET p3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 9240 ) N ;
    - p0 + NET p0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 1260 ) N ;
    - p1 + NET p1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 1680 ) N ;
    - p2 + NET p2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 2100 ) N ;
    - p4 + NET p4 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 2520 ) N ;
    - q + NET q + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 840 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 79000 1260 ) N ;
    - qo + NET qo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 79000 840 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 79040 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 79040 3780 ) ;
END SPECIALNETS
NETS 19 ;
    - p3 ( PIN p3 ) ( a3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 9240 ) ( 24480 9240 ) Via2_YX
      NEW Metal2 ( 24480 9240 ) ( 24480 5460 ) Via1_XY ;
    - m3 ( a3 Y ) ( b3 A ) + USE SIGNAL
      + ROUTED Metal1 ( 24960 5000 ) Via1_XY
      NEW Metal2 ( 24960 5000 ) ( 24960 10080 ) Via2_YX
      NEW Metal3 ( 24960 10080 ) ( 48480 10080 ) Via2_YX
      NEW Metal2 ( 48480 10080 ) ( 48480 5460 ) Via1_XY ;
    - n3 ( b3 Y ) ( g1 D ) + USE SIGNAL
      + ROUTED Metal1 ( 48960 5000 ) Via1_XY
      NEW Metal2 ( 48960 5000 ) ( 48960 9240 ) Via2_YX
      NEW Metal3 ( 48960 9240 ) ( 72420 9240 ) Via2_YX
      NEW Metal2 ( 72420 9240 ) ( 72420 5490 ) Via1_XY ;
    - p0 ( PIN p0 ) ( a0 A ) + USE SIGNAL ;
    - m0 ( a0 Y ) ( b0 A ) + USE SIGNAL ;
    - p1 ( PIN p1 ) ( a1 A ) + USE SIGNAL ;
    - m1 ( a1 Y ) ( b1 A ) + USE SIGNAL ;
    - p2 ( PIN p2 ) ( a2 A ) + USE SIGNAL ;
    - m2 ( a2 Y ) ( b2 A ) + USE SIGNAL ;
    - p4 ( PIN p4 ) ( a4 A ) + USE SIGNAL ;
    - m4 ( a4 Y ) ( b4 A ) + USE SIGNAL ;
    - n0 ( b0 Y ) ( g1 A ) + USE SIGNAL ;
    - n1 ( b1 Y ) ( g1 B ) + USE SIGNAL ;
    - n2 ( b2 Y ) ( g1 C ) + USE SIGNAL ;
    - n4 ( b4 Y ) ( g2 B ) + USE SIGNAL ;
    - j ( g1 Y ) ( g2 A ) + USE SIGNAL ;
    - out ( PIN out ) ( g2 Y ) + USE SIGNAL ;
    - q ( PIN q ) ( x1 A ) + USE SIGNAL ;
    - qo ( PIN qo ) ( x1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
