VERSION 5.8 ;
MACRO channels_bad_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 110 BY 55 ;
END channels_bad_partition
END LIBRARY
