VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO psc_port
  FOREIGN psc_port 0 0 ;
  CLASS BLOCK ;
  SIZE 185.328 BY 95.04 ;
END psc_port

END LIBRARY
