VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270000 380000 ) ;
TRACKS X 480 DO 562 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 904 STEP 420 LAYER Metal5 ;
VIAS 2 ;
    - via4_5_2810_2000_2_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 2 4  ;
    - via4_5_2810_3000_4_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 4 4  ;
END VIAS
COMPONENTS 1 ;
    - u_sram RM_IHPSG13_1P_1024x8_c2_bm_bist + FIXED ( 40000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -100 -1000 ) ( 100 1000 )
        + FIXED ( 210000 188230 ) N
      + PORT
        + LAYER Metal5 ( -100 -1000 ) ( 100 1000 )
        + FIXED ( 256930 210960 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -100 -1500 ) ( 100 1500 )
        + FIXED ( 10000 188230 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_sram VDD! ) ( u_sram VDDARRAY! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 100565 188230 ) ( 210000 188230 )
      NEW Metal5 2000 + SHAPE STRIPE ( 147495 210960 ) ( 256930 210960 )
      NEW Metal4 0 + SHAPE STRIPE ( 100565 188230 ) via4_5_2810_2000_2_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 147495 210960 ) via4_5_2810_2000_2_4_410_410 ;
    - VSS ( PIN VSS ) ( u_sram VSS! ) + USE GROUND
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 10000 188230 ) ( 95415 188230 )
      NEW Metal4 0 + SHAPE STRIPE ( 95415 188230 ) via4_5_2810_3000_4_4_410_410 ;
END SPECIALNETS
END DESIGN
