VERSION 5.8 ;
MACRO signoff_view
  FOREIGN sqe_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20.000 BY 30.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 4.940 1.000 5.060 29.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 9.940 1.000 10.060 29.000 ;
    END
  END VSS
END signoff_view
END LIBRARY
