VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ladder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 35000 ) ;
ROW ROW_0 CoreSite 9600 10000 N DO 420 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 13780 FS DO 420 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 17560 N DO 420 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 21340 FS DO 420 BY 1 STEP 480 0 ;
TRACKS X 480 DO 458 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 83 STEP 420 LAYER Metal1 ;
VIAS 2 ;
    - via1_2_1000_440_1_1_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 1  ;
    - via1_2_1000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 8 ;
    - a0 sg13g2_inv_1 + PLACED ( 9280 10000 ) N ;
    - a1 sg13g2_inv_1 + PLACED ( 209280 10000 ) N ;
    - b0 sg13g2_inv_1 + PLACED ( 9280 13780 ) FS ;
    - b1 sg13g2_inv_1 + PLACED ( 209280 13780 ) FS ;
    - c0 sg13g2_inv_1 + PLACED ( 9280 17560 ) N ;
    - c1 sg13g2_inv_1 + PLACED ( 209280 17560 ) N ;
    - d0 sg13g2_inv_1 + PLACED ( 9280 21340 ) FS ;
    - d1 sg13g2_inv_1 + PLACED ( 209280 21340 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 110000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 60000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 110000 5000 ) ( 110000 21340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 210000 13780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 21340 ) ( 210000 21340 )
      NEW Metal1 0 + SHAPE STRIPE ( 110000 13780 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 110000 21340 ) via1_2_1000_440_1_1_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 60000 5000 ) ( 60000 25120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 210000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 17560 ) ( 210000 17560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 25120 ) ( 210000 25120 )
      NEW Metal1 0 + SHAPE STRIPE ( 60000 10000 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 60000 17560 ) via1_2_1000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 60000 25120 ) via1_2_1000_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
