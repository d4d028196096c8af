VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO xb_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 170 BY 52 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 85.0 0 85.024 0.288 ;
    END
  END clk
END xb_tile

END LIBRARY
