VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bsc_chain
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 81.000 BY 163.080 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 40.308 162.480 40.332 163.080 ;
    END
  END clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.020 162.480 70.044 163.080 ;
    END
  END out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.000 81.000 1.288 ;
    END
  END VDD
END bsc_chain

END LIBRARY
