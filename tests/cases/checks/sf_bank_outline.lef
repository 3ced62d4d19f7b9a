VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 126.036 BY 106.92 ;
END sf_bank

END LIBRARY
