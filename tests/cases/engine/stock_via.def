VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stock_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 40000 ) ;
ROW ROW_0 CoreSite 9600 10000 N DO 800 BY 1 STEP 480 0 ;
TRACKS X 480 DO 833 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 833 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 175 STEP 2280 LAYER TopMetal1 ;
VIAS 14 ;
    - via1_2_2200_440_1_1_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 1  ;
    - via2_3_2200_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via3_4_2200_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 4  ;
    - via4_5_2200_440_1_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via1_2_2200_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_2200_440_1_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_2200_440_1_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_2200_440_1_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6_2200_2200_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 2 2  ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 3 ;
    - h_a1 sg13g2_inv_1 + PLACED ( 15280 10000 ) N ;
    - h_a2 sg13g2_inv_1 + PLACED ( 27280 10000 ) N ;
    - h_b sg13g2_inv_1 + PLACED ( 389280 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -12500 ) ( 1100 12500 )
        + FIXED ( 20000 17500 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -12500 ) ( 1100 12500 )
        + FIXED ( 100000 17500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -12500 ) ( 1100 12500 )
        + FIXED ( 24000 17500 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -12500 ) ( 1100 12500 )
        + FIXED ( 385000 17500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 20000 5000 ) ( 20000 30000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 100000 5000 ) ( 100000 30000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 60000 13780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 80000 13780 ) ( 390000 13780 )
      NEW Metal5 0 + SHAPE STRIPE ( 20000 13780 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 13780 ) via4_5_2200_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 13780 ) via3_4_2200_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 13780 ) via2_3_2200_440_1_4_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 13780 ) via1_2_2200_440_1_1_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 100000 13780 ) via5_6_2200_2200_2_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 100000 13780 ) via4_5_2200_440_1_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 100000 13780 ) via3_4_2200_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 100000 13780 ) via2_3_2200_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 100000 13780 ) via1_2_2200_440_1_2_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 24000 5000 ) ( 24000 30000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 385000 5000 ) ( 385000 30000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 60000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 80000 10000 ) ( 390000 10000 )
      NEW Metal5 0 + SHAPE STRIPE ( 24000 10000 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24000 10000 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24000 10000 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24000 10000 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24000 10000 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 385000 10000 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 385000 10000 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 385000 10000 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 385000 10000 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 385000 10000 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
