// Return link
module dls_link_out
  import dls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         rtout_valid,
  output logic [39:0]  rtout_data,
  input  logic         rtout_ready,

  input  logic         read_launch,
  input  logic [1:0]   in_target,
  input  logic [1:0]   in_lane,
  input  logic [SYNAPSE_ADDRESS_WIDTH-1:0] in_address,

  input  logic         register_valid,
  input  logic [15:0]  register_data,
  input  logic         key_valid,
  input  logic [31:0]  key_word,
  input  logic         synapse_valid,
  input  logic [127:0] synapse_word,

  output logic         read_free
);

  localparam logic [3:0] OPCODE_READ = 4'h3;

  logic        busy_q;
  logic        valid_q;
  logic [39:0] data_q;
  logic [1:0]  target_q;
  logic [1:0]  lane_q;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] address_q;
  logic        respond;
  logic [15:0] key_lane;
  logic [15:0] synapse_lane;
  logic [15:0] response_data;
  logic [SYNAPSE_ADDRESS_WIDTH+3:0] response_tag;

  // Keep one read in flight, from launch until the router takes its response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (read_launch) begin
      busy_q <= 1'b1;
    end else if (valid_q && rtout_ready) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_launch) begin
      target_q <= in_target;
      lane_q <= in_lane;
      address_q <= in_address;
    end
  end

  // Pick the lane of the read word
  // A register read answers on the edge that launches it, so its tag comes from in_q.
  assign key_lane = lane_q[1] ? 16'd0 : (lane_q[0] ? key_word[31:16] : key_word[15:0]);
  assign synapse_lane = synapse_word[{target_q[1], lane_q, 4'd0} +: 16];
  assign respond = register_valid || key_valid || synapse_valid;

  always_comb begin
    if (register_valid) begin
      response_data = register_data;
      response_tag = {in_target, in_lane, in_address};
    end else begin
      response_data = key_valid ? key_lane : synapse_lane;
      response_tag = {target_q, lane_q, address_q};
    end
  end

  // Return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= 40'd0;
    end else if (respond) begin
      valid_q <= 1'b1;
`ifdef ACAMAR_DLS_2K
      // Return address bit 8 in bit 16, as the request carried it
      data_q <= {OPCODE_READ, response_tag[12:9], response_tag[7:0], 7'd0, response_tag[8], response_data};
`else
      data_q <= {OPCODE_READ, response_tag, 8'd0, response_data};
`endif
    end else if (rtout_ready) begin
      valid_q <= 1'b0;
    end
  end

  assign rtout_valid = valid_q;
  assign rtout_data = data_q;
  assign read_free = !busy_q;

  // Answer only into an empty return register
  // verilator lint_off SYNCASYNCNET
  respond_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !respond || !valid_q);
  // verilator lint_on SYNCASYNCNET

endmodule
