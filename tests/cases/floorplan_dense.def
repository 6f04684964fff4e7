VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38400 60480 ) ;
ROW ROW_0 CoreSite 0 0 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 64 ;
    - flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop_0_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - flop_1_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_1_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 3780 ) FS ;
    - flop_2_0 sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - flop_2_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 7560 ) N ;
    - flop_3_0 sg13g2_sdfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - flop_3_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 11340 ) FS ;
    - flop_4_0 sg13g2_sdfrbpq_1 + PLACED ( 0 15120 ) N ;
    - flop_4_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 15120 ) N ;
    - flop_5_0 sg13g2_sdfrbpq_1 + PLACED ( 0 18900 ) FS ;
    - flop_5_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 18900 ) FS ;
    - flop_6_0 sg13g2_sdfrbpq_1 + PLACED ( 0 22680 ) N ;
    - flop_6_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 22680 ) N ;
    - flop_7_0 sg13g2_sdfrbpq_1 + PLACED ( 0 26460 ) FS ;
    - flop_7_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 26460 ) FS ;
    - flop_8_0 sg13g2_sdfrbpq_1 + PLACED ( 0 30240 ) N ;
    - flop_8_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 30240 ) N ;
    - flop_9_0 sg13g2_sdfrbpq_1 + PLACED ( 0 34020 ) FS ;
    - flop_9_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 34020 ) FS ;
    - flop_10_0 sg13g2_sdfrbpq_1 + PLACED ( 0 37800 ) N ;
    - flop_10_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 37800 ) N ;
    - flop_11_0 sg13g2_sdfrbpq_1 + PLACED ( 0 41580 ) FS ;
    - flop_11_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 41580 ) FS ;
    - fill_12_0 sg13g2_fill_8 + PLACED ( 0 45360 ) N ;
    - fill_12_1 sg13g2_fill_8 + PLACED ( 3840 45360 ) N ;
    - fill_12_2 sg13g2_fill_8 + PLACED ( 7680 45360 ) N ;
    - fill_12_3 sg13g2_fill_8 + PLACED ( 11520 45360 ) N ;
    - fill_12_4 sg13g2_fill_8 + PLACED ( 15360 45360 ) N ;
    - fill_12_5 sg13g2_fill_8 + PLACED ( 19200 45360 ) N ;
    - fill_12_6 sg13g2_fill_8 + PLACED ( 23040 45360 ) N ;
    - fill_12_7 sg13g2_fill_8 + PLACED ( 26880 45360 ) N ;
    - fill_12_8 sg13g2_fill_8 + PLACED ( 30720 45360 ) N ;
    - fill_12_9 sg13g2_fill_8 + PLACED ( 34560 45360 ) N ;
    - fill_13_0 sg13g2_fill_8 + PLACED ( 0 49140 ) FS ;
    - fill_13_1 sg13g2_fill_8 + PLACED ( 3840 49140 ) FS ;
    - fill_13_2 sg13g2_fill_8 + PLACED ( 7680 49140 ) FS ;
    - fill_13_3 sg13g2_fill_8 + PLACED ( 11520 49140 ) FS ;
    - fill_13_4 sg13g2_fill_8 + PLACED ( 15360 49140 ) FS ;
    - fill_13_5 sg13g2_fill_8 + PLACED ( 19200 49140 ) FS ;
    - fill_13_6 sg13g2_fill_8 + PLACED ( 23040 49140 ) FS ;
    - fill_13_7 sg13g2_fill_8 + PLACED ( 26880 49140 ) FS ;
    - fill_13_8 sg13g2_fill_8 + PLACED ( 30720 49140 ) FS ;
    - fill_13_9 sg13g2_fill_8 + PLACED ( 34560 49140 ) FS ;
    - fill_14_0 sg13g2_fill_8 + PLACED ( 0 52920 ) N ;
    - fill_14_1 sg13g2_fill_8 + PLACED ( 3840 52920 ) N ;
    - fill_14_2 sg13g2_fill_8 + PLACED ( 7680 52920 ) N ;
    - fill_14_3 sg13g2_fill_8 + PLACED ( 11520 52920 ) N ;
    - fill_14_4 sg13g2_fill_8 + PLACED ( 15360 52920 ) N ;
    - fill_14_5 sg13g2_fill_8 + PLACED ( 19200 52920 ) N ;
    - fill_14_6 sg13g2_fill_8 + PLACED ( 23040 52920 ) N ;
    - fill_14_7 sg13g2_fill_8 + PLACED ( 26880 52920 ) N ;
    - fill_14_8 sg13g2_fill_8 + PLACED ( 30720 52920 ) N ;
    - fill_14_9 sg13g2_fill_8 + PLACED ( 34560 52920 ) N ;
    - fill_15_0 sg13g2_fill_8 + PLACED ( 0 56700 ) FS ;
    - fill_15_1 sg13g2_fill_8 + PLACED ( 3840 56700 ) FS ;
    - fill_15_2 sg13g2_fill_8 + PLACED ( 7680 56700 ) FS ;
    - fill_15_3 sg13g2_fill_8 + PLACED ( 11520 56700 ) FS ;
    - fill_15_4 sg13g2_fill_8 + PLACED ( 15360 56700 ) FS ;
    - fill_15_5 sg13g2_fill_8 + PLACED ( 19200 56700 ) FS ;
    - fill_15_6 sg13g2_fill_8 + PLACED ( 23040 56700 ) FS ;
    - fill_15_7 sg13g2_fill_8 + PLACED ( 26880 56700 ) FS ;
    - fill_15_8 sg13g2_fill_8 + PLACED ( 30720 56700 ) FS ;
    - fill_15_9 sg13g2_fill_8 + PLACED ( 34560 56700 ) FS ;
END COMPONENTS
END DESIGN
