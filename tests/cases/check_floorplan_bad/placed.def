VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 790000 ) ;
COMPONENTS 10 ;
    - bank_0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 10000 ) N ;
    - bank_1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 246970 ) N ;
    - bank_2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 403940 ) FS ;
    - bank_3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 640910 ) N ;
    - ff_a sg13g2_sdfrbpq_1 + PLACED ( 20160 200340 ) N ;
    - ff_b sg13g2_sdfrbpq_1 + PLACED ( 40320 200340 ) N ;
    - ff_c sg13g2_sdfrbpq_1 + PLACED ( 20160 400680 ) N ;
    - lock_0 sg13g2_dlhq_1 + PLACED ( 60480 200340 ) N ;
    - lock_1 sg13g2_dlhq_1 + PLACED ( 10080 400680 ) N ;
    - intruder sg13g2_buf_1 + PLACED ( 90240 300510 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 395010 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 396690 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 398370 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 400050 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 401730 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 403410 ) N ;
    - ev_tick + NET ev_tick + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1000 405090 ) N ;
    - dr_valid + NET dr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 406770 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT + COMPONENT bank_0 RECT ( 90000 0 ) ( 812830 146970 ) ;
    - PLACEMENT + COMPONENT bank_2 RECT ( 90000 393940 ) ( 812830 540910 ) ;
    - PLACEMENT + COMPONENT bank_3 RECT ( 90000 640910 ) ( 812830 787880 ) ;
END BLOCKAGES
NETS 11 ;
    - clk ( PIN clk ) ( ff_a CLK ) ( ff_b CLK ) ( ff_c CLK ) ( lock_0 GATE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( ff_a SCE ) ( ff_b SCE ) ( ff_c SCE ) ( lock_1 GATE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( ff_a SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( lock_1 D ) + USE SIGNAL ;
    - l1_q ( lock_1 Q ) ( ff_c SCD ) + USE SIGNAL ;
    - a_q ( ff_a Q ) ( ff_b SCD ) ( ff_b D ) + USE SIGNAL ;
    - b_q ( ff_b Q ) ( lock_0 D ) ( ff_c D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lock_0 Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( ff_c Q ) + USE SIGNAL ;
    - ev_tick ( PIN ev_tick ) ( ff_a D ) ( intruder A ) + USE SIGNAL ;
    - dr_valid ( PIN dr_valid ) ( intruder X ) + USE SIGNAL ;
END NETS
END DESIGN
