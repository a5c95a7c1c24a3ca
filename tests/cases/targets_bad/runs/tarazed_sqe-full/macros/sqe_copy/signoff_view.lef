VERSION 5.8 ;
MACRO signoff_view
  FOREIGN sqe_copy 0 0 ;
  CLASS BLOCK ;
  SIZE 40.000 BY 20.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 9.940 1.000 10.060 19.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 19.940 1.000 20.060 19.000 ;
    END
  END VSS
END signoff_view
END LIBRARY
