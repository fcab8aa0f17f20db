// March C- engine for one macro
module dls_march #(
  parameter int WIDTH         = 32,
  parameter bit TWO_PORT      = 1'b0,
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [WIDTH-1:0]         capture_data,
  output logic                     bist_enable,
  output logic                     bist_memory_enable,
  output logic                     bist_write_enable,
  output logic                     bist_read_enable,
  output logic [ADDRESS_WIDTH-1:0] bist_address,
  output logic [WIDTH-1:0]         bist_write_data,
  output logic                     busy,
  output logic                     done,
  output logic                     fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SWITCH_ON,
    SETTLE,
    RUN,
    LEAVE,
    SWITCH_OFF,
    FINISH
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDRESS_WIDTH-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_STEP = 1;

  phase_t     phase_q;
  phase_t     phase_next;
  logic [2:0] element_q;
  logic [2:0] element_next;
  logic [ADDRESS_WIDTH-1:0] address_q;
  logic [ADDRESS_WIDTH-1:0] address_next;
  logic       second_q;
  logic       second_next;
  logic       enable_q;
  logic       enable_next;
  logic       memory_enable_q;
  logic       read_q;
  logic       read_next;
  logic       write_q;
  logic       write_next;
  logic       pattern_q;
  logic       pattern_n_q;
  logic       pattern_next;
  logic       check1_q;
  logic       check2_q;
  logic       expect1_q;
  logic       expect2_q;
  logic       done_q;
  logic       fail_q;
  logic       engine_clk;

  logic [WIDTH-1:0] expected_word;
  logic             mismatch;
  logic             element_two_ops;
  logic             element_down;
  logic             next_down;
  logic             last_address;

  // Run the engine only in BIST and reset
  dls_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || start || (phase_q != IDLE)),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Decode the March C- elements
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign element_two_ops = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign element_down = (element_q == 3'd3) || (element_q == 3'd4);
  assign next_down = (element_q == 3'd2) || (element_q == 3'd3);
  assign last_address = element_down ? (address_q == FIRST_ADDRESS) : (address_q == LAST_ADDRESS);

  // Step through the elements
  always_comb begin
    phase_next = phase_q;
    element_next = element_q;
    address_next = address_q;
    second_next = second_q;
    enable_next = enable_q;
    read_next = 1'b0;
    write_next = 1'b0;
    pattern_next = pattern_q;
    case (phase_q)
      IDLE: begin
        if (start) begin
          phase_next = ENTER;
        end
      end
      ENTER: begin
        phase_next = SWITCH_ON;
        enable_next = 1'b1;
      end
      SWITCH_ON: begin
        phase_next = SETTLE;
      end
      SETTLE: begin
        phase_next = RUN;
        element_next = 3'd0;
        address_next = FIRST_ADDRESS;
        second_next = 1'b0;
        write_next = 1'b1;
        pattern_next = 1'b0;
      end
      RUN: begin
        if (element_two_ops && !second_q) begin
          second_next = 1'b1;
          write_next = 1'b1;
          pattern_next = !pattern_q;
        end else if (!last_address) begin
          second_next = 1'b0;
          address_next = element_down ? address_q - ADDRESS_STEP : address_q + ADDRESS_STEP;
          read_next = element_two_ops || (element_q == LAST_ELEMENT);
          write_next = (element_q == 3'd0);
          pattern_next = element_two_ops ? !pattern_q : pattern_q;
        end else if (element_q != LAST_ELEMENT) begin
          second_next = 1'b0;
          element_next = element_q + 3'd1;
          address_next = next_down ? LAST_ADDRESS : FIRST_ADDRESS;
          read_next = 1'b1;
        end else begin
          phase_next = LEAVE;
        end
      end
      LEAVE: begin
        phase_next = SWITCH_OFF;
        enable_next = 1'b0;
      end
      SWITCH_OFF: begin
        phase_next = FINISH;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // Register the state and the macro pins
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      element_q <= 3'd0;
      address_q <= FIRST_ADDRESS;
      second_q <= 1'b0;
      enable_q <= 1'b0;
      memory_enable_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      pattern_q <= 1'b0;
      pattern_n_q <= 1'b1;
    end else begin
      phase_q <= phase_next;
      element_q <= element_next;
      address_q <= address_next;
      second_q <= second_next;
      enable_q <= enable_next;
      memory_enable_q <= TWO_PORT ? read_next : (read_next | write_next);
      read_q <= read_next;
      write_q <= write_next;
      pattern_q <= pattern_next;
      pattern_n_q <= !pattern_next;
    end
  end

  // Compare two cycles after each read
  // The read word reaches the capture register one edge after the read, so the expected
  // pattern bit is delayed by two stages.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected_word[i] = expect2_q ^ i[0];
    end
  end

  assign mismatch = capture_data != expected_word;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_q <= 1'b0;
      check2_q <= 1'b0;
      expect1_q <= 1'b0;
      expect2_q <= 1'b0;
    end else begin
      check1_q <= read_q;
      check2_q <= check1_q;
      expect1_q <= pattern_q;
      expect2_q <= expect1_q;
    end
  end

  // Hold the result until the next start
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (phase_q == IDLE && start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (phase_q == FINISH) begin
        done_q <= 1'b1;
      end
      if (check2_q && mismatch) begin
        fail_q <= 1'b1;
      end
    end
  end

  // Drive the data pins from the pattern bit and its complement
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bist_write_data[i] = i[0] ? pattern_n_q : pattern_q;
    end
  end

  assign bist_enable = enable_q;
  assign bist_memory_enable = memory_enable_q;
  assign bist_write_enable = write_q;
  assign bist_read_enable = read_q;
  assign bist_address = address_q;
  assign busy = phase_q != IDLE;
  assign done = done_q;
  assign fail = fail_q;

endmodule
