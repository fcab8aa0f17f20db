// Lockstep drain of the four banks
module ring_drain
  import dls_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [BANK_COUNT-1:0]         marker_ready,
  output logic                          marker_pop,
  output logic                          drain_active,
  output logic [BANK_ADDRESS_WIDTH-1:0] drain_address,
  input  logic [BANK_COUNT-1:0]         drain_write,
  input  logic [DRAIN_DATA_WIDTH-1:0]   drain_data,
  output logic                          dr_valid,
  output logic [WORD_INDEX_WIDTH-1:0]   dr_word,
  output logic [DRAIN_DATA_WIDTH-1:0]   dr_data
);

  localparam logic [WORD_INDEX_WIDTH-1:0] LAST_WORD = '1;

  logic                          drain_busy;
  logic                          drain_go;
  logic                          drain_active_q;
  logic [WORD_INDEX_WIDTH-1:0]   word_q;
  logic [SLOT_WIDTH-1:0]         slot_q;
  logic                          stage1_valid_q;
  logic [WORD_INDEX_WIDTH-1:0]   stage1_word_q;
  logic                          stage2_valid_q;
  logic [WORD_INDEX_WIDTH-1:0]   stage2_word_q;
  logic                          dr_valid_q;
  logic [WORD_INDEX_WIDTH-1:0]   dr_word_q;
  logic [DRAIN_DATA_WIDTH-1:0]   dr_data_q;
  logic                          data_clk;

  // Start when every bank holds its marker
  // Each marker stays at the head of its queue until the drain's last clear is written, so a
  // new drain waits for the whole pipeline of the last one.
  assign drain_busy = drain_active_q || stage1_valid_q || stage2_valid_q;
  assign drain_go = !drain_busy && (&marker_ready);
  assign marker_pop = stage2_valid_q && stage2_word_q == LAST_WORD;

  // Step the word and slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      word_q <= '0;
      slot_q <= '0;
    end else if (drain_go) begin
      drain_active_q <= 1'b1;
      word_q <= '0;
    end else if (drain_active_q) begin
      word_q <= word_q + 1'b1;
      if (word_q == LAST_WORD) begin
        drain_active_q <= 1'b0;
        slot_q <= slot_q + 1'b1;
      end
    end
  end

  assign drain_active = drain_active_q;
  assign drain_address = {slot_q, word_q};

  // Follow the bank pipeline to the write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      dr_valid_q <= 1'b0;
      stage1_word_q <= '0;
      stage2_word_q <= '0;
      dr_word_q <= '0;
    end else begin
      stage1_valid_q <= drain_active_q;
      stage2_valid_q <= stage1_valid_q;
      dr_valid_q <= stage2_valid_q;
      stage1_word_q <= word_q;
      stage2_word_q <= stage1_word_q;
      if (stage2_valid_q) begin
        dr_word_q <= stage2_word_q;
      end
    end
  end

  // Take the drained words at the write stage (E10)
  dls_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (stage2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dr_data_q <= drain_data;
  end

  assign dr_valid = dr_valid_q;
  assign dr_word = dr_word_q;
  assign dr_data = dr_data_q;

  // Check that the banks drain in lockstep
  // verilator lint_off SYNCASYNCNET
  lockstep: assert property (@(posedge clk) disable iff (!rst_n) drain_write == {BANK_COUNT{stage2_valid_q}});
  // verilator lint_on SYNCASYNCNET

endmodule
