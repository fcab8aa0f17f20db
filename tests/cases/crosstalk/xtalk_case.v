// Crosstalk case: a victim wire beside an aggressor launched by the same clock
module xtalk_case (clk, rst_n, v_in, a_in, v_out, a_out);
  input clk;
  input rst_n;
  input v_in;
  input a_in;
  output v_out;
  output a_out;

  wire v_wire;
  wire a_wire;

  sg13g2_dfrbpq_1 v_launch (.CLK(clk), .D(v_in), .RESET_B(rst_n), .Q(v_wire));
  sg13g2_dfrbpq_1 v_capture (.CLK(clk), .D(v_wire), .RESET_B(rst_n), .Q(v_out));
  sg13g2_dfrbpq_1 a_launch (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(a_wire));
  sg13g2_dfrbpq_1 a_capture (.CLK(clk), .D(a_wire), .RESET_B(rst_n), .Q(a_out));
endmodule
