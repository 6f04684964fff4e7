# ----------------------------------------------------------------------------
# cell_classes_bad.def : an unknown cell and two misnamed repair cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - _100_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - flop_q sg13g2_sdfrbpq_1 + PLACED ( 8640 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 24000 3780 ) N ;
    - rebuffer7 sg13g2_nand2_1 + SOURCE TIMING + PLACED ( 4800 7560 ) FS ;
    - spare_1 sg13g2_mystery_1 + PLACED ( 9600 7560 ) FS ;
    - sizer12 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 14400 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 28800 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( _100_ Y ) ( flop_q D ) + USE SIGNAL ;
    - n2 ( flop_q Q ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
