VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO uoc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 167.022 BY 129.060 ;
END uoc_bank

END LIBRARY
