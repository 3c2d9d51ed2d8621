# Small hard macro for the engine's rule tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  SYMMETRY X Y ;
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 4.9 0 5.16 0.26 ;
    END
  END din
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 1 1 3 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT 7 1 9 9 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 10 10 ;
    LAYER Metal2 ;
      RECT 0 0.5 10 10 ;
    LAYER Metal3 ;
      RECT 0 0.5 10 10 ;
  END
END test_block

END LIBRARY
