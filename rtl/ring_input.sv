// Partition event bus input
module ring_input
  import dls_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [LANE_COUNT-1:0]                    ev_valid,
  input  logic [LANE_COUNT*EVENT_WIDTH-1:0]        ev_data,
  input  logic                                     ev_tick,
  output logic [BANK_COUNT-1:0]                    first_valid,
  output bank_entry_t [BANK_COUNT-1:0]             first_entry,
  output logic [BANK_COUNT-1:0]                    second_valid,
  output bank_entry_t                              second_entry
);

  logic [LANE_COUNT-1:0]             ev_valid_q;
  logic [LANE_COUNT-1:0][EVENT_WIDTH-1:0] lane_data;
  logic                              ev_tick_q;

  bank_entry_t [LANE_COUNT-1:0]      lane_entry;
  logic [LANE_COUNT-1:0][1:0]        lane_bank;
  bank_entry_t                       marker_entry;

  // Take the event bus (E7)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid_q <= '0;
      ev_tick_q <= 1'b0;
    end else begin
      ev_valid_q <= ev_valid;
      ev_tick_q <= ev_tick;
    end
  end

  // Load each lane's data only with its valid
  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    logic                   lane_clk;
    logic [EVENT_WIDTH-1:0] ev_data_q;

    dls_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (ev_valid[j]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      ev_data_q <= ev_data[j*EVENT_WIDTH +: EVENT_WIDTH];
    end

    assign lane_data[j] = ev_data_q;
  end

  // Split each lane into bank and entry
  // Lane fields: neuron [26:20] (bank [26:25], word [24:21], half [20]), slot [19:16], weight [15:0].
  always_comb begin
    for (int j = 0; j < LANE_COUNT; j++) begin
      lane_bank[j] = lane_data[j][25 +: 2];
      lane_entry[j].marker = 1'b0;
      lane_entry[j].address = {lane_data[j][16 +: SLOT_WIDTH], lane_data[j][21 +: WORD_INDEX_WIDTH]};
      lane_entry[j].half = lane_data[j][20];
      lane_entry[j].weight = lane_data[j][0 +: WEIGHT_WIDTH];
    end
  end

  // Build the tick marker
  always_comb begin
    marker_entry = '0;
    marker_entry.marker = 1'b1;
  end

  // Order the entries of each bank, lane 0 first
  // A marker never shares a cycle with an event, so it takes the first place in every bank.
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (ev_tick_q) begin
        first_valid[b] = 1'b1;
        first_entry[b] = marker_entry;
        second_valid[b] = 1'b0;
      end else if (ev_valid_q[0] && lane_bank[0] == 2'(b)) begin
        first_valid[b] = 1'b1;
        first_entry[b] = lane_entry[0];
        second_valid[b] = ev_valid_q[1] && lane_bank[1] == 2'(b);
      end else begin
        first_valid[b] = ev_valid_q[1] && lane_bank[1] == 2'(b);
        first_entry[b] = lane_entry[1];
        second_valid[b] = 1'b0;
      end
    end
  end

  assign second_entry = lane_entry[1];

  // Check the bus rule
  // verilator lint_off SYNCASYNCNET
  marker_alone: assert property (@(posedge clk) disable iff (!rst_n) !(ev_tick_q && ev_valid_q != '0));
  // verilator lint_on SYNCASYNCNET

endmodule
