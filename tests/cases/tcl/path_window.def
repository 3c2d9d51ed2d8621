VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN path_window ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 12600 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 285 BY 1 STEP 480 0 ;
TRACKS X 480 DO 291 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 291 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 291 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 291 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 291 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 61 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 5 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 35 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 3 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 8 ;
    - a0 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - a1 sg13g2_inv_1 + PLACED ( 7680 3780 ) N ;
    - a2 sg13g2_inv_1 + PLACED ( 10560 3780 ) N ;
    - a3 sg13g2_inv_1 + PLACED ( 13440 3780 ) N ;
    - g01 sg13g2_nand2_1 + PLACED ( 20160 3780 ) N ;
    - b sg13g2_inv_1 + PLACED ( 60000 3780 ) N ;
    - g23 sg13g2_nand2_1 + PLACED ( 120000 3780 ) N ;
    - g sg13g2_nand2_1 + PLACED ( 124800 3780 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 3780 ) N ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 1260 ) N ;
    - in1 + NET in1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 2100 ) N ;
    - in2 + NET in2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 840 ) N ;
    - in3 + NET in3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 139000 10080 ) N ;
    - in_late + NET in_late + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 2940 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 139000 7140 ) N ;
    - late + NET late + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 139000 7980 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 138560 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 138560 3780 ) ;
END SPECIALNETS
NETS 13 ;
    - in0 ( PIN in0 ) ( a0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 1260 ) ( 5280 1260 ) Via2_XY
      NEW Metal2 ( 5280 1260 ) ( 5280 5460 ) Via1_XY ;
    - in1 ( PIN in1 ) ( a1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 2100 ) ( 8160 2100 ) Via2_XY
      NEW Metal2 ( 8160 2100 ) ( 8160 5460 ) Via1_XY ;
    - in2 ( PIN in2 ) ( a2 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 840 ) ( 11040 840 ) Via2_XY
      NEW Metal2 ( 11040 840 ) ( 11040 5460 ) Via1_XY ;
    - in3 ( PIN in3 ) ( a3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 139000 10080 ) ( 13920 10080 ) Via2_XY
      NEW Metal2 ( 13920 10080 ) ( 13920 5460 ) Via1_XY ;
    - in_late ( PIN in_late ) ( b A ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 2940 ) ( 60480 2940 ) Via2_XY
      NEW Metal2 ( 60480 2940 ) ( 60480 5460 ) Via1_XY ;
    - n0 ( a0 Y ) ( g01 A ) + USE SIGNAL
      + ROUTED Metal1 ( 5760 5000 ) Via1_XY
      NEW Metal2 ( 5760 5000 ) ( 5760 6720 ) Via2_XY
      NEW Metal3 ( 5760 6720 ) ( 21600 6720 ) Via2_XY
      NEW Metal2 ( 21600 6720 ) ( 21600 5460 ) Via1_XY ;
    - n1 ( a1 Y ) ( g01 B ) + USE SIGNAL
      + ROUTED Metal1 ( 8640 5000 ) Via1_XY
      NEW Metal2 ( 8640 5000 ) ( 8640 7140 ) Via2_XY
      NEW Metal3 ( 8640 7140 ) ( 20640 7140 ) Via2_XY
      NEW Metal2 ( 20640 7140 ) ( 20640 5460 ) Via1_XY ;
    - n2 ( a2 Y ) ( g23 B ) + USE SIGNAL
      + ROUTED Metal1 ( 11520 5000 ) Via1_XY
      NEW Metal2 ( 11520 5000 ) ( 11520 11760 ) Via2_XY
      NEW Metal3 ( 11520 11760 ) ( 120480 11760 ) Via2_XY
      NEW Metal2 ( 120480 11760 ) ( 120480 5460 ) Via1_XY ;
    - n3 ( a3 Y ) ( g23 A ) + USE SIGNAL
      + ROUTED Metal1 ( 14400 5000 ) Via1_XY
      NEW Metal2 ( 14400 5000 ) ( 14400 9240 ) Via2_XY
      NEW Metal3 ( 14400 9240 ) ( 121440 9240 ) Via2_XY
      NEW Metal2 ( 121440 9240 ) ( 121440 5460 ) Via1_XY ;
    - t01 ( g01 Y ) ( g B ) + USE SIGNAL
      + ROUTED Metal1 ( 21120 6200 ) Via1_XY
      NEW Metal2 ( 21120 6200 ) ( 21120 12180 ) Via2_XY
      NEW Metal3 ( 21120 12180 ) ( 125280 12180 ) Via2_XY
      NEW Metal2 ( 125280 12180 ) ( 125280 5460 ) Via1_XY ;
    - t23 ( g23 Y ) ( g A ) + USE SIGNAL
      + ROUTED Metal1 ( 120960 6200 ) Via1_XY
      NEW Metal2 ( 120960 6200 ) ( 120960 6720 ) Via2_XY
      NEW Metal3 ( 120960 6720 ) ( 126240 6720 ) Via2_XY
      NEW Metal2 ( 126240 6720 ) ( 126240 5460 ) Via1_XY ;
    - out ( PIN out ) ( g Y ) + USE SIGNAL
      + ROUTED Metal1 ( 125760 6200 ) Via1_XY
      NEW Metal2 ( 125760 6200 ) ( 125760 7140 ) Via2_XY
      NEW Metal3 ( 125760 7140 ) ( 139000 7140 ) ;
    - late ( PIN late ) ( b Y ) + USE SIGNAL
      + ROUTED Metal1 ( 60960 5000 ) Via1_XY
      NEW Metal2 ( 60960 5000 ) ( 60960 7980 ) Via2_XY
      NEW Metal3 ( 60960 7980 ) ( 139000 7980 ) ;
END NETS
END DESIGN
