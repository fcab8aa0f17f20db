// Timestep and pending ticks
module dls_timestep (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tick,
  input  logic       tick_enable,
  input  logic       commit,

  output logic [3:0] arrival,
  output logic [3:0] timestep,
  output logic [3:0] pending,
  output logic       pending_nonzero,
  output logic       tick_lost
);

  logic [3:0] arrival_q;
  logic [3:0] timestep_q;
  logic [3:0] pending_q;
  logic       full;
  logic       take;

  // Count a tick unless 15 are waiting
  // A tick that meets a full count is lost even when one takes effect on the same edge.
  assign full = pending_q == 4'd15;
  assign take = tick && tick_enable && !full;
  assign tick_lost = tick && tick_enable && full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q <= 4'd0;
      timestep_q <= 4'd0;
      pending_q <= 4'd0;
    end else begin
      if (take) begin
        arrival_q <= arrival_q + 4'd1;
      end
      if (commit) begin
        timestep_q <= timestep_q + 4'd1;
      end
      if (take && !commit) begin
        pending_q <= pending_q + 4'd1;
      end else if (commit && !take) begin
        pending_q <= pending_q - 4'd1;
      end
    end
  end

  assign arrival = arrival_q;
  assign timestep = timestep_q;
  assign pending = pending_q;
  assign pending_nonzero = pending_q != 4'd0;

  // Commit only what is pending
  // verilator lint_off SYNCASYNCNET
  commit_needs_pending: assert property (@(posedge clk) disable iff (!rst_n) !commit || (pending_q != 4'd0));
  // verilator lint_on SYNCASYNCNET

endmodule
