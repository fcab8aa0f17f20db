VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dls_ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 18 ;
    - u_bank_0.state_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - _3_ sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - u_bank_0.u_memory.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 0 0 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - rebuffer3 sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - scan_lockup_0 sg13g2_dlhq_1 + PLACED ( 0 0 ) N ;
    - scan_en_tree_root sg13g2_buf_4 + PLACED ( 0 0 ) N ;
    - u_bank_0.u_memory.u_macro_5 sg13g2_tielo + PLACED ( 0 0 ) N ;
    - fanout6 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - remap8 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 0 0 ) N ;
    - load_slew9 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - spare_buffer_1 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 0 0 ) N ;
    - FILLER_0_8 sg13g2_fill_2 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
