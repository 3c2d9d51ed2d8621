# pdnaug change list
# version 0.1
# input block.def sha256 @BLOCK_DEF_SHA256@
# input sg13g2_tech.lef sha256 @TECH_LEF_SHA256@
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 2 ;
- pdnaug_TopVia2_2x4 + RECT TopMetal1 ( -4040 -2080 ) ( 4040 2080 ) + RECT TopMetal2 ( -4040 -2080 ) ( 4040 2080 )
  + RECT TopVia2 ( -3390 -1430 ) ( -2490 -530 ) + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 )
  + RECT TopVia2 ( 530 -1430 ) ( 1430 -530 ) + RECT TopVia2 ( 2490 -1430 ) ( 3390 -530 )
  + RECT TopVia2 ( -3390 530 ) ( -2490 1430 ) + RECT TopVia2 ( -1430 530 ) ( -530 1430 )
  + RECT TopVia2 ( 530 530 ) ( 1430 1430 ) + RECT TopVia2 ( 2490 530 ) ( 3390 1430 ) ;
- pdnaug_TopVia2_4x4 + RECT TopMetal1 ( -4040 -4040 ) ( 4040 4040 ) + RECT TopMetal2 ( -4040 -4040 ) ( 4040 4040 )
  + RECT TopVia2 ( -3390 -3390 ) ( -2490 -2490 ) + RECT TopVia2 ( -1430 -3390 ) ( -530 -2490 )
  + RECT TopVia2 ( 530 -3390 ) ( 1430 -2490 ) + RECT TopVia2 ( 2490 -3390 ) ( 3390 -2490 )
  + RECT TopVia2 ( -3390 -1430 ) ( -2490 -530 ) + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 )
  + RECT TopVia2 ( 530 -1430 ) ( 1430 -530 ) + RECT TopVia2 ( 2490 -1430 ) ( 3390 -530 )
  + RECT TopVia2 ( -3390 530 ) ( -2490 1430 ) + RECT TopVia2 ( -1430 530 ) ( -530 1430 )
  + RECT TopVia2 ( 530 530 ) ( 1430 1430 ) + RECT TopVia2 ( 2490 530 ) ( 3390 1430 )
  + RECT TopVia2 ( -3390 2490 ) ( -2490 3390 ) + RECT TopVia2 ( -1430 2490 ) ( -530 3390 )
  + RECT TopVia2 ( 530 2490 ) ( 1430 3390 ) + RECT TopVia2 ( 2490 2490 ) ( 3390 3390 ) ;
END VIAS
SPECIALNETS 2 ;
- VDD
  # pdnaug_1 top strap
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 88060 2400 ) ( 88060 182820 )
  # pdnaug_2 crossing upgrade
  NEW TopMetal1 0 + SHAPE STRIPE ( 88060 70300 ) pdnaug_TopVia2_2x4
  # pdnaug_3 crossing upgrade
  NEW TopMetal1 0 + SHAPE STRIPE ( 88060 145900 ) pdnaug_TopVia2_4x4
;
- VSS
  # pdnaug_4 crossing upgrade
  + ROUTED TopMetal1 0 + SHAPE STRIPE ( 106960 108100 ) pdnaug_TopVia2_2x4
;
END SPECIALNETS
