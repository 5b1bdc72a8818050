VERSION 5.8 ;
MACRO d2d_module
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 50.000 ;
END d2d_module
END LIBRARY
