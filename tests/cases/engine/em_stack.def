VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_stack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 50000 ) ;
ROW ROW_0 CoreSite 9600 10000 N DO 420 BY 1 STEP 480 0 ;
TRACKS X 480 DO 458 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 119 STEP 420 LAYER Metal5 ;
VIAS 5 ;
    - via1_2_1000_1500_2_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
    - via2_3_1000_1000_2_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
    - via3_4_1000_1000_2_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
    - via4_5_1000_2000_2_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
    - via4_5_1000_2000_1_1_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 1  ;
END VIAS
COMPONENTS 1 ;
    - u_load sg13g2_inv_1 + PLACED ( 209280 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -100 -1000 ) ( 100 1000 )
        + FIXED ( 10000 35000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -220 -750 ) ( 220 750 )
        + FIXED ( 10000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 1500 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 210000 13780 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 35000 ) ( 205000 35000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 20000 13780 ) ( 20000 35000 )
      NEW Metal4 0 + SHAPE STRIPE ( 20000 35000 ) via4_5_1000_2000_2_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 35000 ) via3_4_1000_1000_2_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 35000 ) via2_3_1000_1000_2_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 13780 ) via1_2_1000_1500_2_2_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 205000 35000 ) via4_5_1000_2000_1_1_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 1500 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 210000 10000 ) ;
END SPECIALNETS
END DESIGN
