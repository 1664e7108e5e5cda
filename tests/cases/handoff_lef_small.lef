VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO strip
  FOREIGN strip 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.988 19.76 20.012 20 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 0.5 6 19.5 ;
        RECT  24 0.5 26 19.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14 0.5 16 19.5 ;
        RECT  34 0.5 36 19.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
    LAYER M9 ;
     RECT  0 0 40 20 ;
  END
END strip
END LIBRARY
