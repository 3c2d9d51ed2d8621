VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 30000 ) ;
ROW ROW_0 CoreSite 9600 10000 N DO 420 BY 1 STEP 480 0 ;
TRACKS X 480 DO 458 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 71 STEP 420 LAYER Metal1 ;
COMPONENTS 1 ;
    - u_load sg13g2_inv_1 + PLACED ( 209280 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -220 -220 ) ( 220 220 )
        + FIXED ( 10000 13780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -220 -220 ) ( 220 220 )
        + FIXED ( 10000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 210000 13780 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 210000 10000 ) ;
END SPECIALNETS
END DESIGN
