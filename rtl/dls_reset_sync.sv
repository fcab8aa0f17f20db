// Reset synchronizer
module dls_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES:0] chain;

  // Release through the stages
  // The stages are kit cells, whose models clear at power-on while rst_n is low, as the silicon
  // does. An inferred register waits for an edge of rst_n, so a simulation started with it set
  // let the logic behind it run on unreset state until the first clock edge.
  assign chain[0] = 1'b1;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dfrbpq_1 u_cell (
      .D       (chain[stage]),
      .CLK     (clk),
      .RESET_B (rst_n),
      .Q       (chain[stage + 1])
    );
  end

  // Bypass in test mode
  assign rst_sync_n = test_mode ? rst_n : chain[STAGES];

endmodule
