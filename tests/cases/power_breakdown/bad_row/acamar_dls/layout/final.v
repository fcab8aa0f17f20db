module acamar_dls (clk,
    fb_valid,
    dr_data);
 input clk;
 input fb_valid;
 output [1:0] dr_data;

 wire net1;
 wire net3;
 wire clknet_0_clk;
 wire \dr_data_q[0] ;
 wire \dr_data_q[1] ;
 wire [1:0] ring_ready;

 sg13g2_inv_4 clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 sg13g2_buf_1 input1 (.A(fb_valid),
    .X(net1));
 sg13g2_nand2_1 _100_ (.A(net1),
    .B(ring_ready[0]),
    .Y(net3));
 sg13g2_dfrbpq_1 \dr_data_q[0]$_DFF_PP0_  (.CLK(clknet_0_clk),
    .D(net3),
    .RESET_B(net1),
    .Q(\dr_data_q[0] ));
 sg13g2_dfrbpq_1 \dr_data_q[1]$_DFF_PP0_  (.CLK(clknet_0_clk),
    .D(\dr_data_q[0] ),
    .RESET_B(net1),
    .Q(\dr_data_q[1] ));
 sg13g2_buf_1 output2 (.A(\dr_data_q[0] ),
    .X(dr_data[0]));
 sg13g2_buf_1 output3 (.A(\dr_data_q[1] ),
    .X(dr_data[1]));
 dls_ring u_ring_0 (.clk(clknet_0_clk),
    .ev_valid({net3,
    net1}),
    .ready(ring_ready[0]));
 dls_ring u_ring_1 (.clk(clknet_0_clk),
    .ev_valid({net1,
    net3}),
    .ready(ring_ready[1]));
endmodule
