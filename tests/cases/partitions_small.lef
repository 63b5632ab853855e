VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ldq_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
END ldq_bank

MACRO ldq_pred
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 60 ;
END ldq_pred

END LIBRARY
