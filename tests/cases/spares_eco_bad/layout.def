# ----------------------------------------------------------------------------
# layout.def : spare islands after a change in metal, with faults
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_eco_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 200000 ) ;
COMPONENTS 37 ;
    - spare_1_nand2_0 sg13g2_nand2_1 + PLACED ( 30000 18900 ) N ;
    - spare_1_nand2_1 sg13g2_nand2_1 + PLACED ( 31920 18900 ) N ;
    - spare_1_nor2_0 sg13g2_nor2_1 + PLACED ( 33840 18900 ) N ;
    - spare_1_nor2_1 sg13g2_nor2_1 + PLACED ( 35760 18900 ) N ;
    - spare_1_inv_0 sg13g2_inv_1 + PLACED ( 37680 18900 ) N ;
    - spare_1_inv_1 sg13g2_inv_1 + PLACED ( 39120 18900 ) N ;
    - spare_1_mux2_0 sg13g2_mux2_1 + PLACED ( 40560 18900 ) N ;
    - spare_1_xor2_0 sg13g2_xor2_1 + PLACED ( 45360 18900 ) N ;
    - spare_1_a21oi_0 sg13g2_a21oi_1 + PLACED ( 30000 22680 ) FS ;
    - spare_1_o21ai_0 sg13g2_o21ai_1 + PLACED ( 32400 22680 ) FS ;
    - spare_1_buf_0 sg13g2_buf_1 + PLACED ( 34800 22680 ) FS ;
    - spare_1_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 36720 22680 ) FS ;
    - spare_1_tielo sg13g2_tielo + PLACED ( 53520 22680 ) FS ;
    - spare_1_tiehi sg13g2_tiehi + PLACED ( 55440 22680 ) FS ;
    - spare_1_tielo_1 sg13g2_tielo + PLACED ( 57360 22680 ) FS ;
    - spare_2_nand2_0 sg13g2_nand2_1 + PLACED ( 280000 18900 ) N ;
    - spare_2_nand2_1 sg13g2_nand2_1 + PLACED ( 281920 18900 ) N ;
    - spare_2_nor2_0 sg13g2_nor2_1 + PLACED ( 283840 18900 ) N ;
    - spare_2_nor2_1 sg13g2_nor2_1 + PLACED ( 285760 18900 ) N ;
    - spare_2_inv_0 sg13g2_inv_1 + PLACED ( 287680 18900 ) N ;
    - spare_2_inv_1 sg13g2_inv_1 + PLACED ( 289120 18900 ) N ;
    - spare_2_mux2_0 sg13g2_mux2_1 + PLACED ( 290560 18900 ) N ;
    - spare_2_xor2_0 sg13g2_xor2_1 + PLACED ( 295360 18900 ) N ;
    - spare_2_a21oi_0 sg13g2_a21oi_1 + PLACED ( 280000 22680 ) FS ;
    - spare_2_o21ai_0 sg13g2_o21ai_1 + PLACED ( 282400 22680 ) FS ;
    - spare_2_buf_0 sg13g2_buf_1 + PLACED ( 284800 22680 ) FS ;
    - spare_2_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 286720 22680 ) FS ;
    - spare_2_tielo sg13g2_tielo + PLACED ( 303520 22680 ) FS ;
    - spare_2_tiehi sg13g2_tiehi + PLACED ( 305440 22680 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 100320 18900 ) N ;
    - _11_ sg13g2_sdfrbpq_1 + PLACED ( 102240 18900 ) N ;
    - tie_0 sg13g2_tiehi + PLACED ( 119040 18900 ) N ;
    - tie_1 sg13g2_tielo + PLACED ( 120960 18900 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 160320 18900 ) N ;
    - ANTENNA_1 sg13g2_antennanp + SOURCE DIST + PLACED ( 122880 18900 ) N ;
    - FILLER_5_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 200160 18900 ) N ;
    - DECAP_5_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 201120 18900 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 100000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 80000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 60000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 340000 100000 ) N ;
    - qn + NET qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 340000 80000 ) N ;
    - x + NET eco_x + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 340000 60000 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk X ) ( spare_1_flop_0 CLK ) ( spare_2_flop_0 CLK ) ( _11_ CLK ) + USE CLOCK ;
    - a ( PIN a ) ( _10_ A ) ( spare_1_nand2_1 A ) + USE SIGNAL ;
    - b ( PIN b ) ( _10_ B ) ( spare_1_nand2_1 B ) + USE SIGNAL ;
    - n1 ( _10_ Y ) ( _11_ D ) + USE SIGNAL ;
    - q ( _11_ Q ) ( PIN q ) ( spare_1_inv_0 A ) + USE SIGNAL ;
    - qn ( spare_1_inv_0 Y ) ( PIN qn ) + USE SIGNAL ;
    - eco_x ( spare_1_nand2_1 Y ) ( PIN x ) + USE SIGNAL ;
    - reset_high ( tie_0 L_HI ) ( _11_ RESET_B ) + USE SIGNAL ;
    - scan_low ( tie_1 L_LO ) ( _11_ SCD ) ( _11_ SCE ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tielo L_LO ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B )
      ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B )
      ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_inv_1 A )
      ( spare_1_mux2_0 A0 ) ( spare_1_mux2_0 A1 ) ( spare_1_mux2_0 S ) ( spare_1_xor2_0 A )
      ( spare_1_xor2_0 B ) ( spare_1_a21oi_0 A1 ) ( spare_1_a21oi_0 A2 ) ( spare_1_a21oi_0 B1 )
      ( spare_1_o21ai_0 A1 ) ( spare_1_o21ai_0 A2 ) ( spare_1_o21ai_0 B1 ) ( spare_1_buf_0 A )
      ( spare_1_flop_0 D ) ( spare_1_flop_0 SCD ) ( spare_1_flop_0 SCE ) + USE SIGNAL
      + ROUTED Metal1 ( 30500 20000 ) ( 54000 * ) ;
    - spare_1_high ( spare_1_tiehi L_HI ) ( spare_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tielo L_LO ) ( spare_2_nand2_0 A ) ( spare_2_nand2_0 B )
      ( spare_2_nand2_1 A ) ( spare_2_nand2_1 B ) ( spare_2_nor2_0 A ) ( spare_2_nor2_0 B )
      ( spare_2_nor2_1 A ) ( spare_2_nor2_1 B ) ( spare_2_inv_0 A ) ( spare_2_inv_1 A )
      ( spare_2_mux2_0 A0 ) ( spare_2_mux2_0 A1 ) ( spare_2_mux2_0 S ) ( spare_2_xor2_0 A )
      ( spare_2_xor2_0 B ) ( spare_2_a21oi_0 A1 ) ( spare_2_a21oi_0 A2 ) ( spare_2_a21oi_0 B1 )
      ( spare_2_o21ai_0 A1 ) ( spare_2_o21ai_0 A2 ) ( spare_2_o21ai_0 B1 ) ( spare_2_buf_0 A )
      ( spare_2_flop_0 D ) ( spare_2_flop_0 SCD ) ( spare_2_flop_0 SCE ) + USE SIGNAL ;
    - spare_2_high ( spare_2_tiehi L_HI ) ( spare_2_flop_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
