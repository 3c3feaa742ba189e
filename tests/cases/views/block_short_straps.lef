VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.008 0.084 4.032 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 5.016 20 5.04 ;
    END
  END data_out
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 0 7.6 10 ;
        RECT  14 0 15.6 10 ;
        RECT  6 0 7.6 0.04 ;
        RECT  6 9.96 7.6 10 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.6 9.5 ;
        RECT  10 0.5 11.6 9.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 9.5 ;
    LAYER M4 ;
     RECT  0 0 20 9.5 ;
    LAYER M9 ;
     RECT  0 0 20 9.5 ;
  END
END block
END LIBRARY
