VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 1000 7560 FS DO 400 BY 1 STEP 480 0 ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 476 STEP 420 LAYER Metal3 ;
GCELLGRID X 0 DO 20 STEP 10000 ;
VIAS 8 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via6_7_2200_2200_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 650  ;
    - adjacent_3x3 + RECT Metal2 ( -600 -600 ) ( 600 600 )
      + RECT Via2 ( -505 -505 ) ( -315 -315 ) + RECT Via2 ( -95 -505 ) ( 95 -315 ) + RECT Via2 ( 315 -505 ) ( 505 -315 )
      + RECT Via2 ( -505 -95 ) ( -315 95 ) + RECT Via2 ( -95 -95 ) ( 95 95 ) + RECT Via2 ( 315 -95 ) ( 505 95 )
      + RECT Via2 ( -505 315 ) ( -315 505 ) + RECT Via2 ( -95 315 ) ( 95 505 ) + RECT Via2 ( 315 315 ) ( 505 505 )
      + RECT Metal3 ( -600 -600 ) ( 600 600 ) ;
    - bare_cut + RECT Metal1 ( -95 -95 ) ( 95 95 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -145 -200 ) ( 145 200 ) ;
END VIAS
COMPONENTS 2 ;
    - blk test_block + FIXED ( 160000 160000 ) N ;
    - inv1 sg13g2_inv_1 + SOURCE DIST + PLACED ( 60000 7560 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -1100 ) ( 2000 1100 )
        + FIXED ( 100000 190000 ) N ;
    - sig + NET n1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 360 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER Metal4 RECT ( 120000 20000 ) ( 130000 30000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1000 7560 ) ( 150000 7560 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 20000 1000 ) ( 20000 199000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 100000 1000 ) ( 100000 199000 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 1000 190000 ) ( 199000 190000 )
      NEW Metal5 2200 + SHAPE STRIPE ( 1000 30000 ) ( 150000 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 7560 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 7560 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 7560 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 7560 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 7560 ) via5_6_2200_440_1_2_840_840
      NEW TopMetal1 0 + SHAPE STRIPE ( 20000 190000 ) via6_7_2200_2200_1_1_1960_1960
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1000 3780 ) ( 150000 3780 )
      ;
END SPECIALNETS
NETS 2 ;
    - n1 ( PIN sig ) ( inv1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 40000 360 ) ( * 50000 ) Via2_YX
      NEW Metal3 ( 40000 50000 ) ( 45000 * ) Via3_XY
      NEW Metal4 ( 45000 50000 ) Via4_YX
      NEW Metal5 ( 45000 50000 ) ( 46000 * )
      ;
    - n2 ( inv1 Y ) + USE SIGNAL
      + ROUTED Metal3 ( 50000 60000 ) ( 70000 * ) VIRTUAL ( 70000 62000 ) ( * 64000 )
      NEW Metal2 ( 50000 60000 ) RECT ( -100 -200 100 0 )
      NEW Metal2 ( 50000 60000 ) Via2_YX
      ;
END NETS
END DESIGN
