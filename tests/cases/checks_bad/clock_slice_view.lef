VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO force_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 53.508 BY 60 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 9.976 0.048 10.024 ;
    END
  END core_clk
END force_slice

END LIBRARY
