# ----------------------------------------------------------------------------
# pna_core.lef : abstract with misplaced pins, a missing tap and OBS
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pna_core
  FOREIGN pna_core 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 50 0.72 50.2 ;
    END
  END clk
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 40 100 40.2 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 42 0.72 42.2 ;
    END
  END smp_data[1]
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  99.28 60 100 60.2 ;
    END
  END apb_psel
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  10 90 14 100 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  40 90 44 100 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 90 74 100 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  10 0 14 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  40 0 44 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 0 74 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 90 24 100 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  50 90 54 100 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  80 90 84 100 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  20 0 24 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  50 0 54 10 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 100 ;
    LAYER Metal2 ;
     RECT  0 0 100 100 ;
    LAYER Metal3 ;
     RECT  0 0 100 100 ;
    LAYER Metal4 ;
     RECT  0 0 100 60 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 100 ;
  END
END pna_core
END LIBRARY
