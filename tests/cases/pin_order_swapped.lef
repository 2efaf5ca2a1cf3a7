VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sbr
  FOREIGN sbr 0 0 ;
  CLASS BLOCK ;
  SIZE 40.824 BY 20.52 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.400 0 20.424 0.24 ;
    END
  END clk
  PIN ev_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.616 0.24 5.640 ;
    END
  END ev_data[0]
  PIN ev_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.608 0.24 4.632 ;
    END
  END ev_data[1]
  PIN ev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.576 0.24 6.600 ;
    END
  END ev_valid
  PIN upd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  40.584 4.608 40.824 4.632 ;
    END
  END upd_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.71 2.151 6.71 18.369 ;
        RECT  11.11 2.151 12.11 18.369 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.01 2.151 4.01 18.369 ;
        RECT  8.41 2.151 9.41 18.369 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 40.824 20.52 ;
  END
END sbr

END LIBRARY
