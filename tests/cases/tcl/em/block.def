VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 4 ;
    - via1_2_5000_440_1_12_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 12  ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via6_7_2200_2200_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 650  ;
    - via6_7_5000_2200_1_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 1070 500 500 650  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 4 ;
    - u_inv sg13g2_inv_1 + PLACED ( 10080 0 ) N ;
    - u_flip sg13g2_inv_1 + PLACED ( 20160 3780 ) FS ;
    - u_west sg13g2_inv_1 + PLACED ( 30000 10000 ) W ;
    - u_loose sg13g2_inv_1 + UNPLACED ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -50000 -5000 ) ( 50000 5000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 50000 ) ( 90000 50000 )
      NEW Metal1 0 + SHAPE STRIPE ( 40000 3780 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 37700 3780 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 60000 3780 ) via1_2_5000_440_1_12_410_410
      NEW TopMetal1 0 + SHAPE STRIPE ( 47000 50000 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 53000 50000 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 51000 ) via6_7_5000_2200_1_2_1960_1960 ;
END SPECIALNETS
END DESIGN
