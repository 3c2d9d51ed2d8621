VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_fast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 CoreSite 9600 10000 N DO 100 BY 1 STEP 480 0 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 71 STEP 420 LAYER Metal1 ;
VIAS 1 ;
    - via1_2_1000_1000_1_1_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 50 50 50  + ROWCOL 1 1  ;
END VIAS
COMPONENTS 1 ;
    - u_load sg13g2_inv_1 + PLACED ( 39280 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 20000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -220 -500 ) ( 220 500 )
        + FIXED ( 10000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 20000 5000 ) ( 20000 13780 )
      NEW Metal1 1000 + SHAPE FOLLOWPIN ( 20000 13780 ) ( 40000 13780 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 13780 ) via1_2_1000_1000_1_1_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 1000 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 40000 10000 ) ;
END SPECIALNETS
END DESIGN
