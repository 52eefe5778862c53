VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO force_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 224.1 BY 231.93 ;
END force_slice

END LIBRARY
