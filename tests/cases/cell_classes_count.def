# ----------------------------------------------------------------------------
# cell_classes_count.def : one component fewer than declared
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_count ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - _100_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - flop_q sg13g2_sdfrbpq_1 + PLACED ( 8640 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( _100_ Y ) ( flop_q D ) + USE SIGNAL ;
END NETS
END DESIGN
