VERSION 5.8 ;

LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
