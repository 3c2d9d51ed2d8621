# Macro on a layer the technology lacks
VERSION 5.8 ;
MACRO bad_layer
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 0 1 1 ;
      LAYER Metal9 ;
        RECT 0 0 1 1 ;
    END
  END a
END bad_layer
END LIBRARY
