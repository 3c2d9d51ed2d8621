# Macro with a polygon pin shape, which the reader refuses
VERSION 5.8 ;
MACRO bad_polygon
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 0 1 1 ;
      LAYER Metal3 ;
        POLYGON 0 0 1 0 1 1 0 1 ;
    END
  END a
END bad_polygon
END LIBRARY
