VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO korcula_rrx
  FOREIGN korcula_rrx 0 0 ;
  CLASS BLOCK ;
  SIZE 100.8 BY 50.4 ;
  PIN beat_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  30.14 0 30.34 0.72 ;
    END
  END beat_data[0]
  PIN beat_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 0 20.26 0.72 ;
    END
  END beat_valid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.14 0.72 30.34 ;
    END
  END clk_core
  PIN report_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 0 40.42 0.72 ;
    END
  END report_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.06 0.72 20.26 ;
    END
  END rst_core_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  28.9 6.2 31.1 44.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  68.9 6.2 71.1 44.2 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100.8 50.4 ;
    LAYER Metal2 ;
     RECT  0 0 100.8 50.4 ;
    LAYER Metal3 ;
     RECT  0 0 100.8 50.4 ;
    LAYER Metal4 ;
     RECT  0 0 100.8 50.4 ;
    LAYER Metal5 ;
     RECT  0 0 100.8 50.4 ;
    LAYER TopMetal2 ;
     RECT  0 0 100.8 50.4 ;
  END
END korcula_rrx
END LIBRARY
