// Feedback queue and delay update
module dls_feedback
  import dls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fb_valid,
  input  logic [SYNAPSE_ADDRESS_WIDTH+1:0] fb_synapse,
  input  logic         fb_later,
  output logic         fb_ready,

  input  logic         feedback_accept,
  input  logic         feedback_enable,

  output logic         read_request,
  output logic         write_request,
  output logic         aged,
  output logic         busy,
  output logic         memory,
  output logic         half,
  output logic [SYNAPSE_ADDRESS_WIDTH-1:0] address,
  output logic [3:0]   delay,
  input  logic         read_grant,
  input  logic         write_grant,
  input  logic         word_valid,
  input  logic [127:0] word,

  output logic         idle,
  output logic         empty,
  output logic         quiet
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    WRITE
  } state_t;

  localparam logic [3:0] AGE_LIMIT = 4'd15;

  logic [1:0]  count_q;
  logic [SYNAPSE_ADDRESS_WIDTH+2:0] entry_q [2];
  logic        ready_q;
  logic        push;
  logic        pop;
  logic        push_second;
  logic [1:0]  count_next;

  state_t      state_q;
  logic [SYNAPSE_ADDRESS_WIDTH+1:0] synapse_q;
  logic        later_q;
  logic [3:0]  delay_q;
  logic [3:0]  age_q;
  logic [3:0]  old_delay;
  logic [3:0]  new_delay;

  // Queue two requests behind a registered ready
  // Feedback is dropped at the port while feedback_en is low. BIST only closes the port, so the
  // requests taken before a BIST start are applied before the march.
  assign push = fb_valid && ready_q && feedback_enable;
  assign pop = (state_q == IDLE) && (count_q != 2'd0);

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= feedback_accept && (count_next != 2'd2);
    end
  end

  // Put a new request behind the one that stays
  // The place depends on registers only, so the port drives little more than the enables.
  assign push_second = (count_q == 2'd1) && !pop;

  always_ff @(posedge clk) begin
    if (push && !push_second) begin
      entry_q[0] <= {fb_synapse, fb_later};
    end else if (pop) begin
      entry_q[0] <= entry_q[1];
    end
    if (push && push_second) begin
      entry_q[1] <= {fb_synapse, fb_later};
    end
  end

  // Read, modify and write back one delay field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (pop) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (word_valid) begin
            state_q <= WRITE;
          end
        end
        default: begin
          if (write_grant) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign old_delay = word[{synapse_q[1:0], 5'd25} +: 4];

  always_comb begin
    if (later_q) begin
      new_delay = (old_delay == 4'd15) ? 4'd15 : old_delay + 4'd1;
    end else begin
      new_delay = (old_delay == 4'd0) ? 4'd0 : old_delay - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      synapse_q <= entry_q[0][SYNAPSE_ADDRESS_WIDTH+2:1];
      later_q <= entry_q[0][0];
    end
    if ((state_q == WAIT) && word_valid) begin
      delay_q <= new_delay;
    end
  end

  // Age a waiting read so that rows cannot starve it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= 4'd0;
    end else if (state_q != READ) begin
      age_q <= 4'd0;
    end else if (age_q != AGE_LIMIT) begin
      age_q <= age_q + 4'd1;
    end
  end

  assign fb_ready = ready_q;
  assign read_request = state_q == READ;
  assign write_request = state_q == WRITE;
  assign aged = age_q == AGE_LIMIT;
  assign busy = (state_q == WAIT) || (state_q == WRITE);
  assign memory = synapse_q[1];
  assign half = synapse_q[0];
  assign address = synapse_q[SYNAPSE_ADDRESS_WIDTH+1:2];
  assign delay = delay_q;
  assign idle = state_q == IDLE;
  assign empty = count_q == 2'd0;
  assign quiet = (state_q == IDLE) && (count_q == 2'd0) && !push;

  // Expect the word only while waiting for it
  // verilator lint_off SYNCASYNCNET
  word_in_wait: assert property (@(posedge clk) disable iff (!rst_n) !word_valid || (state_q == WAIT));
  // verilator lint_on SYNCASYNCNET

endmodule
