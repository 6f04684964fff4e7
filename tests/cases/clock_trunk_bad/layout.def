VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
NONDEFAULTRULES 1 ;
    - CLK2X
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_root sg13g2_buf_16 + PLACED ( 100000 150000 ) N ;
    - u_slice0 pna_slice + FIXED ( 150000 100000 ) N ;
    - u_slice1 pna_slice + FIXED ( 150000 190000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -200 -100 ) ( 200 100 )
        + PLACED ( 200 150000 ) N ;
    - other + NET other + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -200 -200 ) ( 200 200 )
        + PLACED ( 200 250000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED Metal3 ( 200 150000 ) ( 100000 * ) ;
    - clk_root ( u_root X ) ( u_slice0 clk ) ( u_slice1 clk ) + USE CLOCK + NONDEFAULTRULE CLK2X
      + ROUTED Metal4 ( 110000 150000 ) ( 110000 110200 )
      NEW Metal4 ( 110000 150000 ) ( 110000 200200 )
      NEW Metal3 ( 110000 110200 ) ( 150000 110200 )
      NEW Metal3 ( 110000 200200 ) ( 150000 200200 )
      NEW Metal4 TAPER ( 149600 200200 ) ( 150200 200200 ) ;
    - other ( PIN other ) + USE SIGNAL
      + ROUTED Metal4 ( 110700 160000 ) ( 110700 190000 ) ;
END NETS
END DESIGN
