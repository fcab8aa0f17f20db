// Memory path case: one memory with a faulty cell on some paths
module layout_case (clk, scan_en, test_mode, men, d_in, q_out);
  input clk;
  input scan_en;
  input test_mode;
  input men;
  input d_in;
  output [5:0] q_out;

  wire one;
  wire zero;
  wire addr0_q;
  wire addr0_muxed;
  wire addr1_q;
  wire din0_q;
  wire din0_buffered;
  wire ren_latched;
  wire dout2_inverted;
  wire [31:0] dout;

  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));

  // Address 0 through a test-mode mux, address 1 straight from its register
  sg13g2_sdfrbpq_1 addr0_reg (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(addr0_q));
  sg13g2_mux2_1 addr0_mux (.A0(addr0_q), .A1(d_in), .S(test_mode), .X(addr0_muxed));
  sg13g2_sdfrbpq_1 addr1_reg (.CLK(clk), .D(d_in), .SCD(addr0_q), .SCE(scan_en), .RESET_B(one), .Q(addr1_q));

  // Write data through a buffer, read enable from a latch
  sg13g2_sdfrbpq_1 din0_reg (.CLK(clk), .D(d_in), .SCD(addr1_q), .SCE(scan_en), .RESET_B(one), .Q(din0_q));
  sg13g2_buf_1 din0_buffer (.A(din0_q), .X(din0_buffered));
  sg13g2_dlhq_1 ren_latch (.D(d_in), .GATE(clk), .Q(ren_latched));

  RM_IHPSG13_1P_256x32_c2_bm_bist memory (
    .A_CLK(clk), .A_DLY(one), .A_MEN(men), .A_WEN(zero), .A_REN(ren_latched),
    .A_ADDR({zero, zero, zero, zero, zero, zero, addr1_q, addr0_muxed}),
    .A_DIN({{31{zero}}, din0_buffered}), .A_BM({32{one}}), .A_DOUT(dout),
    .A_BIST_CLK(clk), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero),
    .A_BIST_ADDR({8{zero}}), .A_BIST_DIN({32{zero}}), .A_BIST_BM({32{zero}}));

  // Read data: bit 0 straight, bit 1 to two registers, bit 2 through an inverter, bit 3 to a scan input
  sg13g2_sdfrbpq_1 read0_reg (.CLK(clk), .D(dout[0]), .SCD(din0_q), .SCE(scan_en), .RESET_B(one), .Q(q_out[0]));
  sg13g2_sdfrbpq_1 read1_reg (.CLK(clk), .D(dout[1]), .SCD(q_out[0]), .SCE(scan_en), .RESET_B(one), .Q(q_out[1]));
  sg13g2_sdfrbpq_1 read1_copy (.CLK(clk), .D(dout[1]), .SCD(q_out[1]), .SCE(scan_en), .RESET_B(one), .Q(q_out[2]));
  sg13g2_inv_1 read2_inverter (.A(dout[2]), .Y(dout2_inverted));
  sg13g2_sdfrbpq_1 read2_reg (.CLK(clk), .D(dout2_inverted), .SCD(q_out[2]), .SCE(scan_en), .RESET_B(one), .Q(q_out[3]));
  sg13g2_sdfrbpq_1 read3_reg (.CLK(clk), .D(d_in), .SCD(dout[3]), .SCE(scan_en), .RESET_B(one), .Q(q_out[4]));
  sg13g2_sdfrbpq_1 read4_reg (.CLK(clk), .D(dout[4]), .SCD(q_out[4]), .SCE(scan_en), .RESET_B(one), .Q(q_out[5]));
endmodule
