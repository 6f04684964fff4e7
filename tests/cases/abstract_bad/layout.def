# ----------------------------------------------------------------------------
# layout.def : layout wired on Metal1 to Metal4 and TopMetal2
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 12000 0 ) ( 12000 100000 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED Metal3 ( 360 50100 ) ( 20000 * )
      NEW Metal2 ( 20000 50100 ) ( * 30000 ) Via2_YX
      NEW Metal4 ( 20000 30000 ) ( 40000 * ) ;
END NETS
END DESIGN
