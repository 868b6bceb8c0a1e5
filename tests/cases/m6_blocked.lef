VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO noosa_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.856 10.000 5.144 ;
    END
  END VDD
  OBS
    LAYER M5 ;
      RECT 0.000 0.000 10.000 10.000 ;
    LAYER M6 ;
      RECT 1.000 8.000 4.000 8.032 ;
      RECT 0.000 0.000 10.000 7.000 ;
  END
END noosa_slice

END LIBRARY
