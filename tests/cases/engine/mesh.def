VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mesh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 40000 ) ;
ROW ROW_0 CoreSite 9600 10000 N DO 420 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 13780 FS DO 420 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 17560 N DO 420 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 21340 FS DO 420 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 25120 N DO 420 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 28900 FS DO 420 BY 1 STEP 480 0 ;
TRACKS X 480 DO 458 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal1 ;
VIAS 1 ;
    - via1_2_1000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 7 ;
    - l0 sg13g2_inv_1 + PLACED ( 49280 10000 ) N ;
    - r0 sg13g2_inv_1 + PLACED ( 169280 10000 ) FN ;
    - l2 sg13g2_inv_1 + PLACED ( 89280 17560 ) N ;
    - r2 sg13g2_inv_1 + PLACED ( 129280 17560 ) FN ;
    - l4 sg13g2_inv_1 + PLACED ( 19280 25120 ) N ;
    - r4 sg13g2_inv_1 + PLACED ( 199280 25120 ) FN ;
    - m2 sg13g2_inv_1 + PLACED ( 104480 17560 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 30000 5000 ) N
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 190000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 70000 5000 ) N
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 150000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 30000 5000 ) ( 30000 28900 )
      NEW Metal2 1000 + SHAPE STRIPE ( 110000 13780 ) ( 110000 28900 )
      NEW Metal2 1000 + SHAPE STRIPE ( 190000 5000 ) ( 190000 28900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 210000 13780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 21340 ) ( 210000 21340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 28900 ) ( 210000 28900 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 13780 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 30000 21340 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 30000 28900 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 110000 13780 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 110000 21340 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 110000 28900 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 190000 13780 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 190000 21340 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 190000 28900 ) via1_2_1000_440_1_2_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 70000 5000 ) ( 70000 32680 )
      NEW Metal2 1000 + SHAPE STRIPE ( 150000 5000 ) ( 150000 32680 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 210000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 17560 ) ( 210000 17560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 25120 ) ( 210000 25120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 32680 ) ( 210000 32680 )
      NEW Metal1 0 + SHAPE STRIPE ( 70000 10000 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70000 17560 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70000 25120 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70000 32680 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 150000 10000 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 150000 17560 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 150000 25120 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 150000 32680 ) via1_2_1000_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
