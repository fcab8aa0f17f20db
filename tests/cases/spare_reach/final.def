VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 9 ;
    - reg_near sg13g2_sdfrbpq_1 + PLACED ( 50400 45360 ) N ;
    - reg_far sg13g2_dfrbpq_1 + PLACED ( 550080 98280 ) N ;
    - spare_0_inv_0 sg13g2_inv_1 + PLACED ( 20160 37800 ) N ;
    - spare_0_nand2_0 sg13g2_nand2_1 + PLACED ( 22080 37800 ) N ;
    - spare_0_dfrbp_0 sg13g2_dfrbp_1 + PLACED ( 24000 37800 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 38400 37800 ) N ;
    - spare_1_inv_0 sg13g2_inv_1 + PLACED ( 250080 151200 ) N ;
    - spare_1_nand2_0 sg13g2_nand2_1 + PLACED ( 252000 151200 ) N ;
    - spare_1_tie_0 sg13g2_tielo + PLACED ( 254400 151200 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( reg_near CLK ) ( reg_far CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reg_near RESET_B ) ( reg_far RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reg_near SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg_near SCD ) ( spare_1_nand2_0 A ) + USE SIGNAL ;
    - fix_out ( spare_1_inv_0 Y ) ( reg_near D ) + USE SIGNAL ;
    - far_d ( reg_near Q ) ( reg_far D ) + USE SIGNAL ;
    - spare_0_tie_0_net ( spare_0_tie_0 L_LO ) ( spare_0_inv_0 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B )
      ( spare_0_dfrbp_0 D ) ( spare_0_dfrbp_0 CLK ) ( spare_0_dfrbp_0 RESET_B ) + USE SIGNAL ;
    - spare_1_tie_0_net ( spare_1_tie_0 L_LO ) ( spare_1_inv_0 A ) ( spare_1_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
