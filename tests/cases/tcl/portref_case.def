VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN portref_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151200 12600 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 310 BY 1 STEP 480 0 ;
TRACKS X 480 DO 315 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 315 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 315 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 315 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 315 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 30 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 66 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 5 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 37 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 3 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 8 ;
    - bA sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;
    - bB sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - bC sg13g2_buf_1 + PLACED ( 7200 3780 ) N ;
    - bD sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
    - fA sg13g2_dfrbpq_1 + PLACED ( 14400 3780 ) N ;
    - fB sg13g2_dfrbpq_1 + PLACED ( 28800 3780 ) N ;
    - fC sg13g2_dfrbpq_1 + PLACED ( 43200 3780 ) N ;
    - fD sg13g2_dfrbpq_1 + PLACED ( 57600 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -100 -220 ) ( 100 220 )
        + FIXED ( 1060 3780 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 11760 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 1680 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1100 2520 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 149760 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 149760 3780 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( bA A ) ( bB A ) ( bC A ) ( bD A ) + USE CLOCK
      + ROUTED Metal3 ( 1100 11760 ) ( 10080 11760 )
      NEW Metal1 ( 2880 5880 ) Via1_XY
      NEW Metal2 ( 2880 5880 ) ( 2880 11760 ) Via2_XY
      NEW Metal1 ( 5280 5880 ) Via1_XY
      NEW Metal2 ( 5280 5880 ) ( 5280 11760 ) Via2_XY
      NEW Metal1 ( 7680 5880 ) Via1_XY
      NEW Metal2 ( 7680 5880 ) ( 7680 11760 ) Via2_XY
      NEW Metal1 ( 10080 5880 ) Via1_XY
      NEW Metal2 ( 10080 5880 ) ( 10080 11760 ) Via2_XY ;
    - ck_a ( bA X ) ( fA CLK ) + USE CLOCK
      + ROUTED Metal1 ( 3900 5460 ) Via1_XY
      NEW Metal2 ( 3900 5460 ) ( 3900 8400 ) Via2_XY
      NEW Metal3 ( 3900 8400 ) ( 21120 8400 ) Via2_XY
      NEW Metal2 ( 21120 8400 ) ( 21120 5460 ) Via1_XY ;
    - ck_b ( bB X ) ( fB CLK ) + USE CLOCK
      + ROUTED Metal1 ( 6300 5460 ) Via1_XY
      NEW Metal2 ( 6300 5460 ) ( 6300 9240 ) Via2_XY
      NEW Metal3 ( 6300 9240 ) ( 35520 9240 ) Via2_XY
      NEW Metal2 ( 35520 9240 ) ( 35520 5460 ) Via1_XY ;
    - ck_c ( bC X ) ( fC CLK ) + USE CLOCK
      + ROUTED Metal1 ( 8700 5460 ) Via1_XY
      NEW Metal2 ( 8700 5460 ) ( 8700 10080 ) Via2_XY
      NEW Metal3 ( 8700 10080 ) ( 49920 10080 ) Via2_XY
      NEW Metal2 ( 49920 10080 ) ( 49920 5460 ) Via1_XY ;
    - ck_d ( bD X ) ( fD CLK ) + USE CLOCK
      + ROUTED Metal1 ( 11100 5460 ) Via1_XY
      NEW Metal2 ( 11100 5460 ) ( 11100 10920 ) Via2_XY
      NEW Metal3 ( 11100 10920 ) ( 64320 10920 ) Via2_XY
      NEW Metal2 ( 64320 10920 ) ( 64320 5460 ) Via1_XY ;
    - in ( PIN in ) ( fC D ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 1680 ) ( 43680 1680 ) Via2_XY
      NEW Metal2 ( 43680 1680 ) ( 43680 5260 ) Via1_XY ;
    - out ( PIN out ) ( fA Q ) ( fB D ) + USE SIGNAL
      + ROUTED Metal3 ( 1100 2520 ) ( 29280 2520 )
      NEW Metal1 ( 27000 5460 ) Via1_XY
      NEW Metal2 ( 27000 5460 ) ( 27000 2520 ) Via2_XY
      NEW Metal2 ( 29280 2520 ) ( 29280 5260 ) Via1_XY ;
END NETS
END DESIGN
