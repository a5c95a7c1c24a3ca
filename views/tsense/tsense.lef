VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsense
  CLASS BLOCK ;
  FOREIGN tsense 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 18.000 ;
  SYMMETRY X Y ;
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.536 0.256 1.568 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.304 0.256 2.336 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.072 0.256 3.104 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.840 0.256 3.872 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.608 0.256 4.640 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.376 0.256 5.408 ;
    END
  END trim[5]
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.144 0.256 6.176 ;
    END
  END en
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.912 0.256 6.944 ;
    END
  END clk
  PIN strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.680 0.256 7.712 ;
    END
  END strobe
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.448 0.256 8.480 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.216 0.256 9.248 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.984 0.256 10.016 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.752 0.256 10.784 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.520 0.256 11.552 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.288 0.256 12.320 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 13.056 0.256 13.088 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 13.824 0.256 13.856 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 14.592 0.256 14.624 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 15.360 0.256 15.392 ;
    END
  END code[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 8.016 0.500 8.448 17.500 ;
        RECT 8.568 0.500 9.000 17.500 ;
        RECT 16.080 0.500 16.512 17.500 ;
        RECT 16.632 0.500 17.064 17.500 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 12.048 0.500 12.480 17.500 ;
        RECT 12.600 0.500 13.032 17.500 ;
        RECT 20.112 0.500 20.544 17.500 ;
        RECT 20.664 0.500 21.096 17.500 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 7.916 18.000 ;
      RECT 9.100 0.000 11.948 18.000 ;
      RECT 13.132 0.000 15.980 18.000 ;
      RECT 17.164 0.000 20.012 18.000 ;
      RECT 21.196 0.000 24.000 18.000 ;
      RECT 7.916 0.000 21.196 0.400 ;
      RECT 7.916 17.600 21.196 18.000 ;
  END
END tsense

END LIBRARY
