VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186200 186200 ) ;
VIAS 2 ;
    - via6_7_2200_2200_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 650  ;
    - pdnaug_TopVia2_2x2 + RECT TopMetal1 ( -1500 -1500 ) ( 1500 1500 ) + RECT TopMetal2 ( -1500 -1500 ) ( 1500 1500 ) + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 ) + RECT TopVia2 ( 530 -1430 ) ( 1430 -530 ) + RECT TopVia2 ( -1430 530 ) ( -530 1430 ) + RECT TopVia2 ( 530 530 ) ( 1430 1430 ) ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -92000 -1100 ) ( 92000 1100 )
        + FIXED ( 93100 70300 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -92000 -1100 ) ( 92000 1100 )
        + FIXED ( 93100 32500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 88060 2400 ) ( 88060 182820 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 88060 70300 ) pdnaug_TopVia2_2x2
      NEW TopMetal1 0 + SHAPE STRIPE ( 88060 145900 ) pdnaug_TopVia2_2x2
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 1260 145900 ) ( 184980 145900 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 1260 70300 ) ( 184980 70300 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 69160 2400 ) ( 69160 182820 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 69160 70300 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 69160 145900 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 144760 70300 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 144760 145900 ) via6_7_2200_2200_1_1_1960_1960 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 0 + SHAPE STRIPE ( 106960 108100 ) pdnaug_TopVia2_2x2
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 1260 108100 ) ( 184980 108100 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 1260 32500 ) ( 184980 32500 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 106960 2400 ) ( 106960 182820 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 31360 2400 ) ( 31360 182820 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 31360 32500 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 31360 108100 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 106960 32500 ) via6_7_2200_2200_1_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 106960 108100 ) via6_7_2200_2200_1_1_1960_1960 ;
END SPECIALNETS
END DESIGN
