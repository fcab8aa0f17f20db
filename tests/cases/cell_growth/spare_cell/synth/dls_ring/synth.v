module dls_ring(clk, scan_en, a, y);
  input clk;
  input scan_en;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  sg13g2_dfrbpq_1 \u_bank_0.state_q$_DFF_P_  (.CLK(clk), .D(a), .Q(n1), .RESET_B(n3));
  sg13g2_nand2_1 _1_ (.A(n1), .B(a), .Y(n2));
  sg13g2_buf_1 _2_ (.A(n2), .X(y));
  sg13g2_tiehi _3_ (.L_HI(n3));
  sg13g2_tielo _4_ (.L_LO(n4));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_bank_0.u_memory.u_macro  (.A_CLK(clk), .A_DLY(n4));
endmodule
