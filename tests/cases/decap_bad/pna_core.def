# ----------------------------------------------------------------------------
# pna_core.def : small top with two slices and decaps
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 700000 ) ;
COMPONENTS 5 ;
    - u_slice0 pna_slice + FIXED ( 0 0 ) N ;
    - u_slice1 pna_slice + FIXED ( 800000 0 ) FN ;
    - u_coef.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 620000 400000 ) N ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 620000 3780 ) N ;
    - u_logic sg13g2_nand2_1 + PLACED ( 630000 3780 ) N ;
END COMPONENTS
END DESIGN
