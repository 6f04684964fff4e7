VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 849600 1338120 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1750 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1330560 N DO 1750 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_acc.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 1141560 ) N ;
    - u_frame0.u_mem RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4800 434700 ) N ;
    - u_frame1.u_mem RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4800 706860 ) N ;
    - chain0_a sg13g2_sdfrbpq_1 + PLACED ( 600000 100000 ) N ;
    - chain0_b sg13g2_sdfrbpq_1 + PLACED ( 620000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 849240 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 849240 41000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 849240 42000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 849240 43000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( chain0_a CLK ) ( chain0_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SCD ) + USE SIGNAL ;
    - link ( chain0_a Q ) ( chain0_b SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_b Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
