// Memory untimed pin case: a fenced memory and a free one
module untimed_case (clk, scan_en, test_mode, d_in, q_out);
  input clk;
  input scan_en;
  input test_mode;
  input d_in;
  output [1:0] q_out;

  wire one;
  wire zero;
  wire bist_run;
  wire bist_stopped;
  wire bist_idle_halfway;
  wire bist_idle;
  wire [5:0] port_q;
  wire [5:0] port_halfway;
  wire [5:0] port_delayed;
  wire [2:0] port_fenced;
  wire [5:0] bist_q;
  wire [5:0] bist_halfway;
  wire [5:0] bist_delayed;
  wire [31:0] dout_0;
  wire [31:0] dout_1;

  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));

  // BIST run flag, which fences the functional enables of memory_0
  sg13g2_sdfrbpq_1 bist_run_reg (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_run));
  sg13g2_inv_1 bist_run_inverter (.A(bist_run), .Y(bist_stopped));
  sg13g2_dlygate4sd3_1 bist_idle_delay_a (.A(bist_stopped), .X(bist_idle_halfway));
  sg13g2_dlygate4sd3_1 bist_idle_delay_b (.A(bist_idle_halfway), .X(bist_idle));

  // Functional port registers: enable, write, read, address 0 and 1, data 0
  // Two delay gates after each register keep the memory's hold at both corners.
  sg13g2_sdfrbpq_1 port_reg_0 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(port_q[0]));
  sg13g2_sdfrbpq_1 port_reg_1 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(port_q[1]));
  sg13g2_sdfrbpq_1 port_reg_2 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(port_q[2]));
  sg13g2_sdfrbpq_1 port_reg_3 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(port_q[3]));
  sg13g2_sdfrbpq_1 port_reg_4 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(port_q[4]));
  sg13g2_sdfrbpq_1 port_reg_5 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(port_q[5]));
  sg13g2_dlygate4sd3_1 port_delay_0_a (.A(port_q[0]), .X(port_halfway[0]));
  sg13g2_dlygate4sd3_1 port_delay_0_b (.A(port_halfway[0]), .X(port_delayed[0]));
  sg13g2_dlygate4sd3_1 port_delay_1_a (.A(port_q[1]), .X(port_halfway[1]));
  sg13g2_dlygate4sd3_1 port_delay_1_b (.A(port_halfway[1]), .X(port_delayed[1]));
  sg13g2_dlygate4sd3_1 port_delay_2_a (.A(port_q[2]), .X(port_halfway[2]));
  sg13g2_dlygate4sd3_1 port_delay_2_b (.A(port_halfway[2]), .X(port_delayed[2]));
  sg13g2_dlygate4sd3_1 port_delay_3_a (.A(port_q[3]), .X(port_halfway[3]));
  sg13g2_dlygate4sd3_1 port_delay_3_b (.A(port_halfway[3]), .X(port_delayed[3]));
  sg13g2_dlygate4sd3_1 port_delay_4_a (.A(port_q[4]), .X(port_halfway[4]));
  sg13g2_dlygate4sd3_1 port_delay_4_b (.A(port_halfway[4]), .X(port_delayed[4]));
  sg13g2_dlygate4sd3_1 port_delay_5_a (.A(port_q[5]), .X(port_halfway[5]));
  sg13g2_dlygate4sd3_1 port_delay_5_b (.A(port_halfway[5]), .X(port_delayed[5]));
  sg13g2_and2_1 port_fence_0 (.A(port_delayed[0]), .B(bist_idle), .X(port_fenced[0]));
  sg13g2_and2_1 port_fence_1 (.A(port_delayed[1]), .B(bist_idle), .X(port_fenced[1]));
  sg13g2_and2_1 port_fence_2 (.A(port_delayed[2]), .B(bist_idle), .X(port_fenced[2]));

  // BIST port registers of memory_0, in the same order
  sg13g2_sdfrbpq_1 bist_reg_0 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_q[0]));
  sg13g2_sdfrbpq_1 bist_reg_1 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_q[1]));
  sg13g2_sdfrbpq_1 bist_reg_2 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_q[2]));
  sg13g2_sdfrbpq_1 bist_reg_3 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_q[3]));
  sg13g2_sdfrbpq_1 bist_reg_4 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_q[4]));
  sg13g2_sdfrbpq_1 bist_reg_5 (.CLK(clk), .D(d_in), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(bist_q[5]));
  sg13g2_dlygate4sd3_1 bist_delay_0_a (.A(bist_q[0]), .X(bist_halfway[0]));
  sg13g2_dlygate4sd3_1 bist_delay_0_b (.A(bist_halfway[0]), .X(bist_delayed[0]));
  sg13g2_dlygate4sd3_1 bist_delay_1_a (.A(bist_q[1]), .X(bist_halfway[1]));
  sg13g2_dlygate4sd3_1 bist_delay_1_b (.A(bist_halfway[1]), .X(bist_delayed[1]));
  sg13g2_dlygate4sd3_1 bist_delay_2_a (.A(bist_q[2]), .X(bist_halfway[2]));
  sg13g2_dlygate4sd3_1 bist_delay_2_b (.A(bist_halfway[2]), .X(bist_delayed[2]));
  sg13g2_dlygate4sd3_1 bist_delay_3_a (.A(bist_q[3]), .X(bist_halfway[3]));
  sg13g2_dlygate4sd3_1 bist_delay_3_b (.A(bist_halfway[3]), .X(bist_delayed[3]));
  sg13g2_dlygate4sd3_1 bist_delay_4_a (.A(bist_q[4]), .X(bist_halfway[4]));
  sg13g2_dlygate4sd3_1 bist_delay_4_b (.A(bist_halfway[4]), .X(bist_delayed[4]));
  sg13g2_dlygate4sd3_1 bist_delay_5_a (.A(bist_q[5]), .X(bist_halfway[5]));
  sg13g2_dlygate4sd3_1 bist_delay_5_b (.A(bist_halfway[5]), .X(bist_delayed[5]));

  // Memory 0: functional enables fenced, BIST port driven
  RM_IHPSG13_1P_256x32_c2_bm_bist memory_0 (
    .A_CLK(clk), .A_DLY(one), .A_MEN(port_fenced[0]), .A_WEN(port_fenced[1]), .A_REN(port_fenced[2]),
    .A_ADDR({{6{zero}}, port_delayed[4], port_delayed[3]}), .A_DIN({{31{zero}}, port_delayed[5]}),
    .A_BM({32{one}}), .A_DOUT(dout_0),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_run), .A_BIST_MEN(bist_delayed[0]), .A_BIST_WEN(bist_delayed[1]),
    .A_BIST_REN(bist_delayed[2]), .A_BIST_ADDR({{6{zero}}, bist_delayed[4], bist_delayed[3]}),
    .A_BIST_DIN({{31{zero}}, bist_delayed[5]}), .A_BIST_BM({32{one}}));

  // Memory 1: functional enables free, BIST port tied off
  RM_IHPSG13_1P_256x32_c2_bm_bist memory_1 (
    .A_CLK(clk), .A_DLY(one), .A_MEN(port_delayed[0]), .A_WEN(port_delayed[1]), .A_REN(port_delayed[2]),
    .A_ADDR({{6{zero}}, port_delayed[4], port_delayed[3]}), .A_DIN({{31{zero}}, port_delayed[5]}),
    .A_BM({32{one}}), .A_DOUT(dout_1),
    .A_BIST_CLK(clk), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero),
    .A_BIST_ADDR({8{zero}}), .A_BIST_DIN({32{zero}}), .A_BIST_BM({32{zero}}));

  // Read data bit 0 of each memory
  sg13g2_sdfrbpq_1 read_reg_0 (.CLK(clk), .D(dout_0[0]), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(q_out[0]));
  sg13g2_sdfrbpq_1 read_reg_1 (.CLK(clk), .D(dout_1[0]), .SCD(zero), .SCE(scan_en), .RESET_B(one), .Q(q_out[1]));
endmodule
