VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dls_ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_bank_0.state_q$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - _1_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - _2_ sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - _3_ sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - _4_ sg13g2_tielo + PLACED ( 0 0 ) N ;
    - u_bank_0.u_memory.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
