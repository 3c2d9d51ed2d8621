VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 18900 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 11340 N DO 80 BY 1 STEP 480 0 ;
TRACKS X 480 DO 84 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 45 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 84 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 45 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 84 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 45 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 84 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 45 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 84 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 45 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 17 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 8 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 10 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 4 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 3 ;
    - r1 sg13g2_dfrbpq_1 + PLACED ( 960 3780 ) N ;
    - u1 sg13g2_buf_1 + PLACED ( 17280 3780 ) N ;
    - r2 sg13g2_dfrbpq_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal1 ( -100 -220 ) ( 100 220 ) + FIXED ( 1060 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER Metal1 ( -100 -220 ) ( 100 220 ) + FIXED ( 1060 3780 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal2 ( -100 -200 ) ( 100 200 ) + FIXED ( 19200 18700 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -200 ) ( 100 200 ) + FIXED ( 1440 18700 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -200 ) ( 100 200 ) + FIXED ( 12000 200 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -200 ) ( 100 200 ) + FIXED ( 38400 200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 39360 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 960 15120 ) ( 39360 15120 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 39360 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 960 11340 ) ( 39360 11340 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( r1 D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( r1 RESET_B ) ( r2 RESET_B ) + USE SIGNAL ;
    - n1 ( r1 Q ) ( u1 A ) + USE SIGNAL ;
    - n2 ( u1 X ) ( r2 D ) + USE SIGNAL ;
    - q ( PIN q ) ( r2 Q ) + USE SIGNAL ;
END NETS
END DESIGN
