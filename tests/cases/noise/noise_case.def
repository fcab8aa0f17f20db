VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noise_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

PINS 6 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
  - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
  - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
  - aggr_in + NET aggr_in + DIRECTION INPUT + USE SIGNAL ;
  - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
  - sink_out + NET sink_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

COMPONENTS 6 ;
  - u_clkbuf sg13g2_buf_1 + UNPLACED ;
  - u_rstbuf sg13g2_buf_1 + UNPLACED ;
  - u_dinv sg13g2_inv_1 + UNPLACED ;
  - u_flop sg13g2_dfrbp_1 + UNPLACED ;
  - u_aggr sg13g2_buf_8 + UNPLACED ;
  - u_sink sg13g2_inv_1 + UNPLACED ;
END COMPONENTS

NETS 10 ;
  - clk ( PIN clk ) ( u_clkbuf A ) + USE SIGNAL ;
  - clk_buf ( u_clkbuf X ) ( u_flop CLK ) + USE SIGNAL ;
  - rst_n ( PIN rst_n ) ( u_rstbuf A ) + USE SIGNAL ;
  - rst_buf ( u_rstbuf X ) ( u_flop RESET_B ) + USE SIGNAL ;
  - d_in ( PIN d_in ) ( u_dinv A ) + USE SIGNAL ;
  - d_net ( u_dinv Y ) ( u_flop D ) + USE SIGNAL ;
  - aggr_in ( PIN aggr_in ) ( u_aggr A ) + USE SIGNAL ;
  - aggr_net ( u_aggr X ) ( u_sink A ) + USE SIGNAL ;
  - q_out ( u_flop Q ) ( PIN q_out ) + USE SIGNAL ;
  - sink_out ( u_sink Y ) ( PIN sink_out ) + USE SIGNAL ;
END NETS

END DESIGN
