# ----------------------------------------------------------------------------
# pna_slice.def : small slice with decaps and one SRAM
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
COMPONENTS 7 ;
    - u_frame0.u_mem RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 480000 3780 ) N ;
    - DECAP_2 sg13g2_decap_8 + PLACED ( 483840 3780 ) N ;
    - DECAP_3 sg13g2_decap_8
      + PLACED ( 487680 3780 ) N ;
    - DECAP_4 sg13g2_decap_4 + PLACED ( 480000 7560 ) FS ;
    - DECAP_5 sg13g2_decap_4 + PLACED ( 481920 7560 ) FS ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 483840 7560 ) FS ;
END COMPONENTS
END DESIGN
