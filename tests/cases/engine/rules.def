VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 400000 ) ;
TRACKS X 420 DO 1904 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 952 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 1666 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 833 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 1904 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 952 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 1666 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 833 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 1904 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 952 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 350 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 175 STEP 2280 LAYER TopMetal1 ;
VIAS 6 ;
    - encl_bad + RECT Metal1 ( -95 -95 ) ( 95 95 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -95 -95 ) ( 95 95 ) ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - u_sram RM_IHPSG13_1P_1024x8_c2_bm_bist + FIXED ( 620000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -10000 ) ( 1100 10000 )
        + FIXED ( 250000 160000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -100000 -5950 ) ( 100000 5950 )
        + FIXED ( 100000 5950 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER Metal4 RECT ( 230000 100000 ) ( 250000 120000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_sram VDD! ) ( u_sram VDDARRAY! ) + USE POWER
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 430000 225000 ) ( 430000 235000 )
      NEW Metal1 440 + SHAPE STRIPE ( 425000 230000 ) ( 430200 230000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 460000 225000 ) ( 460000 240000 )
      NEW Metal1 440 + SHAPE STRIPE ( 455000 230000 ) ( 465000 230000 )
      NEW Metal1 1200 + SHAPE STRIPE ( 499400 230000 ) ( 500600 230000 )
      NEW Metal2 1200 + SHAPE STRIPE ( 499400 230000 ) ( 500600 230000 )
      NEW Metal1 0 + SHAPE STRIPE ( 500390 230000 ) Via1_XX
      NEW Metal1 1200 + SHAPE STRIPE ( 539400 230200 ) ( 540600 230200 )
      NEW Metal2 1200 + SHAPE STRIPE ( 539400 230200 ) ( 540600 230200 )
      NEW Metal1 0 + SHAPE STRIPE ( 539560 230000 ) Via1_XX
      NEW Metal1 0 + SHAPE STRIPE ( 540440 230000 ) Via1_XX
      NEW Metal1 0 + SHAPE STRIPE ( 540000 230440 ) Via1_XX
      NEW Metal1 1200 + SHAPE STRIPE ( 569400 230200 ) ( 570600 230200 )
      NEW Metal2 1200 + SHAPE STRIPE ( 569400 230200 ) ( 570600 230200 )
      NEW Metal1 0 + SHAPE STRIPE ( 569560 230000 ) Via1_XX
      NEW Metal1 0 + SHAPE STRIPE ( 570440 230000 ) Via1_XX
      NEW Metal5 200 + SHAPE STRIPE ( 430000 300100 ) ( 440000 300100 )
      NEW Metal5 200 + SHAPE STRIPE ( 430100 300000 ) ( 430100 302000 )
      NEW Metal5 200 + SHAPE STRIPE ( 450000 260000 ) ( 470000 260000 )
      NEW Metal5 200 + SHAPE STRIPE ( 450000 280000 ) ( 470000 280000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 225000 160000 ) ( 290000 160000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 250000 150000 ) ( 250000 170000 )
      NEW Metal5 0 + SHAPE STRIPE ( 250000 160000 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 250000 160000 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 250000 160000 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 250000 160000 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 250000 160000 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 200 + SHAPE STRIPE ( 260000 180000 ) ( 290000 180000 ) ;
    - VSS ( PIN VSS ) ( u_sram VSS! ) + USE GROUND
      + ROUTED Metal5 11900 + SHAPE STRIPE ( 0 5950 ) ( 200000 5950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 25950 ) ( 200000 25950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 45950 ) ( 200000 45950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 65950 ) ( 200000 65950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 85950 ) ( 200000 85950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 105950 ) ( 200000 105950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 125950 ) ( 200000 125950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 145950 ) ( 200000 145950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 165950 ) ( 200000 165950 )
      NEW Metal5 11900 + SHAPE STRIPE ( 0 185950 ) ( 200000 185950 )
      NEW Metal5 200 + SHAPE STRIPE ( 230000 250000 ) ( 330000 250000 )
      NEW Metal5 200 + SHAPE STRIPE ( 230000 270000 ) ( 330000 270000 )
      NEW Metal5 200 + SHAPE STRIPE ( 450000 260420 ) ( 470000 260420 ) ;
END SPECIALNETS
NETS 1 ;
    - dt + ROUTED Metal4 ( 300000 100000 ) ( 300000 140000 ) ;
END NETS
END DESIGN
