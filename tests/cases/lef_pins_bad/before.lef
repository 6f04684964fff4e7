# ----------------------------------------------------------------------------
# before.lef : abstract of a small block, the earlier release
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
MACRO pna_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 160 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 80.0 100.0 80.2 ;
    END
  END clk
  PIN acc_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 70.76 100.0 70.96 ;
    END
  END acc_req
  PIN acc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 71.6 100.0 71.8 ;
    END
  END acc_valid
  PIN evt_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 72.44 100.0 72.64 ;
    END
  END evt_frame
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10.0 2.0 16.0 158.0 ;
        RECT  70.0 2.0 76.0 158.0 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT  0 0 100 160 ;
  END
END pna_slice
END LIBRARY
