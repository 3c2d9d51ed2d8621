VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coupling ;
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
NETS 19 ;
    - p0 + ROUTED Metal4 ( 20160 10000 ) ( 20160 59500 ) ;
    - p1 + ROUTED Metal4 ( 20160 60000 ) ( 20160 109500 ) ;
    - p2 + ROUTED Metal4 ( 20160 110000 ) ( 20160 159500 ) ;
    - p3 + ROUTED Metal4 ( 20160 160000 ) ( 20160 209500 ) ;
    - p4 + ROUTED Metal4 ( 20160 210000 ) ( 20160 259500 ) ;
    - p5 + ROUTED Metal4 ( 20160 260000 ) ( 20160 309500 ) ;
    - p6 + ROUTED Metal4 ( 20160 310000 ) ( 20160 359500 ) ;
    - p7 + ROUTED Metal4 ( 20160 360000 ) ( 20160 409500 ) ;
    - p8 + ROUTED Metal4 ( 20160 410000 ) ( 20160 459500 ) ;
    - p9 + ROUTED Metal4 ( 20160 460000 ) ( 20160 509500 ) ;
    - q + ROUTED Metal4 ( 60000 10000 ) ( 60000 210000 ) ;
    - g + ROUTED Metal4 ( 60000 300000 ) ( 60000 350000 ) ;
    - c + ROUTED Metal4 ( 100320 10000 ) ( 100320 60000 ) ;
    - h + ROUTED Metal4 ( 100320 300000 ) ( 100320 350000 ) ;
    - d + ROUTED Metal4 ( 140160 10000 ) ( 140160 60000 ) ;
    - m + ROUTED Metal4 ( 140160 300000 ) ( 140160 400000 ) ;
    - s + ROUTED Metal4 ( 180000 300000 ) ( 180000 400000 ) ;
    - i + ROUTED Metal4 ( 180000 450000 ) ( 180000 550000 ) ;
    - o + ROUTED Metal5 ( 50000 450000 ) ( 150000 450000 ) ;
END NETS
END DESIGN
