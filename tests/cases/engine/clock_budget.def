VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_budget ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 560000 ) ;
TRACKS X 480 DO 416 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 1333 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 87 STEP 2280 LAYER TopMetal1 ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -1100 ) ( 10000 1100 )
        + FIXED ( 100000 555000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 -1100 ) ( 10000 1100 )
        + FIXED ( 100000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 90000 555000 ) ( 110000 555000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 90000 5000 ) ( 110000 5000 ) ;
END SPECIALNETS
NETS 13 ;
    - ck0 + ROUTED Metal4 ( 20160 10000 ) ( 20160 60000 ) ;
    - ck1 + ROUTED Metal4 ( 60000 10000 ) ( 60000 210000 ) ;
    - ck2 + ROUTED Metal4 ( 100320 10000 ) ( 100320 210000 ) ;
    - ck3 + ROUTED Metal4 ( 140160 10000 ) ( 140160 210000 ) ;
    - ckl + ROUTED Metal4 ( 140160 300000 ) ( 140160 350000 ) ;
    - w + ROUTED Metal4 ( 180000 10000 ) ( 180000 60000 ) ;
    - v + ROUTED Metal4 ( 180000 100000 ) ( 180000 150000 ) ;
    - d1 + ROUTED Metal4 ( 180000 200000 ) ( 180000 250000 ) ;
    - d2 + ROUTED Metal4 ( 180000 300000 ) ( 180000 350000 ) ;
    - d3 + ROUTED Metal4 ( 180000 400000 ) ( 180000 450000 ) ;
    - f + ROUTED Metal4 ( 20160 300000 ) ( 20160 350000 ) ;
    - a + ROUTED Metal4 ( 60000 300000 ) ( 60000 350000 ) ;
    - b + ROUTED Metal4 ( 100320 300000 ) ( 100320 500000 ) ;
END NETS
END DESIGN
