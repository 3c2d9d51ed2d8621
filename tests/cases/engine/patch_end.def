VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_end ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 CoreSite 4800 10000 N DO 60 BY 1 STEP 480 0 ;
TRACKS X 480 DO 83 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 71 STEP 420 LAYER Metal3 ;
COMPONENTS 1 ;
    - u_load sg13g2_inv_1 + PLACED ( 6240 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -200 -220 ) ( 200 220 )
        + FIXED ( 5000 13780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -200 -220 ) ( 200 220 )
        + FIXED ( 5000 10000 ) N ;
    - s + NET s + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + FIXED ( 20160 22000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 13780 ) ( 33600 13780 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 10000 ) ( 33600 10000 ) ;
END SPECIALNETS
NETS 1 ;
    - s ( PIN s ) + USE SIGNAL
      + ROUTED Metal2 ( 20160 22000 ) ( 20160 16000 )
      NEW Metal2 ( 20160 16000 ) RECT ( -100 -200 100 0 ) ;
END NETS
END DESIGN
