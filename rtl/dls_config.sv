// Control and status registers
module dls_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        take_register_write,
  input  logic [7:0]  in_address,
  input  logic [15:0] in_data,

  input  logic        ready,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [18:0] bist_fail,
  input  logic [3:0]  timestep,
  input  logic [3:0]  pending,
  input  logic        tick_lost,
  input  logic        bad_opcode,
  input  logic        invalid_key,

  output logic        spike_enable,
  output logic        feedback_enable,
  output logic        bist_start,
  output logic [15:0] register_data
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_FAIL_LOW = 8'h02;
  localparam logic [7:0] ADDRESS_FAIL_HIGH = 8'h03;
`ifdef ACAMAR_DLS_2K
  localparam logic [7:0] ADDRESS_PRODUCT = 8'h04;
`endif

  logic config_clk;
  logic control_write;
  logic status_write;
  logic spike_enable_q;
  logic feedback_enable_q;
  logic tick_overflow_q;
  logic bad_opcode_q;
  logic invalid_key_q;
  logic unused_data;

  assign unused_data = ^{in_data[15], in_data[11:9], in_data[7:2]};
  assign control_write = take_register_write && (in_address == ADDRESS_CONTROL);
  assign status_write = take_register_write && (in_address == ADDRESS_STATUS);

  // Clock the registers only when one of them changes
  // The clock also runs until the block is ready, so that a simulator without an edge on the
  // reset still clocks the reset values in.
  dls_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (take_register_write || tick_lost || bad_opcode || !ready),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // CONTROL
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_enable_q <= 1'b1;
      feedback_enable_q <= 1'b1;
    end else if (control_write) begin
      spike_enable_q <= in_data[0];
      feedback_enable_q <= in_data[1];
    end
  end

  // Sticky status bits, cleared by writing 1
  // An event on the edge of the clearing write sets the bit again.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_overflow_q <= 1'b0;
      bad_opcode_q <= 1'b0;
    end else begin
      if (tick_lost) begin
        tick_overflow_q <= 1'b1;
      end else if (status_write && in_data[12]) begin
        tick_overflow_q <= 1'b0;
      end
      if (bad_opcode) begin
        bad_opcode_q <= 1'b1;
      end else if (status_write && in_data[13]) begin
        bad_opcode_q <= 1'b0;
      end
    end
  end

  // Sticky invalid_key, on the free-running clock
  // The register block's clock gate does not open for a spike, so this bit keeps its own value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_key_q <= 1'b0;
    end else if (invalid_key) begin
      invalid_key_q <= 1'b1;
    end else if (status_write && in_data[14]) begin
      invalid_key_q <= 1'b0;
    end
  end

  // Start BIST on a write of CONTROL.bist_start
  assign bist_start = control_write && in_data[8];

  // Read back
  always_comb begin
    case (in_address)
      ADDRESS_CONTROL: register_data = {14'd0, feedback_enable_q, spike_enable_q};
      ADDRESS_STATUS: register_data = {1'b0, invalid_key_q, bad_opcode_q, tick_overflow_q, pending, timestep,
                                       bist_pass, bist_done, bist_running, ready};
      ADDRESS_FAIL_LOW: register_data = bist_fail[15:0];
      ADDRESS_FAIL_HIGH: register_data = {13'd0, bist_fail[18:16]};
`ifdef ACAMAR_DLS_2K
      ADDRESS_PRODUCT: register_data = 16'd1;
`endif
      default: register_data = 16'd0;
    endcase
  end

  assign spike_enable = spike_enable_q;
  assign feedback_enable = feedback_enable_q;

endmodule
