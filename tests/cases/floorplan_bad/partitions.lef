VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO sqe_slice
  CLASS BLOCK ;
  SIZE 80.028 BY 120.150 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
END sqe_slice

MACRO sqe_copy
  CLASS BLOCK ;
  SIZE 243.000 BY 122.040 ;
END sqe_copy

END LIBRARY
