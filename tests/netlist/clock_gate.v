// Clock gate cell models

// Cell models made from Liberty leave out the clock gates, which Liberty describes by a state table
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // Latch the enable while the clock is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// Clock gate without test enable
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;

  reg enable;

  // Latch the enable while the clock is low
  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule
