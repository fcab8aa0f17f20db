// Reset synchronizer
module dls_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage_q;

  // Release through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= (stage_q << 1) | STAGES'(1);
    end
  end

  // Bypass in test mode
  assign rst_sync_n = test_mode ? rst_n : stage_q[STAGES-1];

endmodule
