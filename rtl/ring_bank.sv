// Accumulator bank and its read-modify-write pipeline
module ring_bank
  import dls_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          head_valid,
  input  bank_entry_t                   head_entry,
  output logic                          pop,
  input  logic                          stored_marker,
  output logic                          marker_ready,
  input  logic                          drain_active,
  input  logic [BANK_ADDRESS_WIDTH-1:0] drain_address,
  output logic                          drain_write,
  output logic [BANK_DATA_WIDTH-1:0]    drain_data,
  output logic                          event_credit,
  output logic                          initial_credits,
  input  logic                          bist_run,
  input  logic                          clear_start,
  output logic                          clear_busy,
  input  logic                          bist_enable,
  input  logic                          bist_memory_enable,
  input  logic                          bist_write_enable,
  input  logic                          bist_read_enable,
  input  logic [SRAM_ADDRESS_WIDTH-1:0] bist_address,
  input  logic [BANK_DATA_WIDTH-1:0]    bist_write_data,
  output logic [BANK_DATA_WIDTH-1:0]    capture_data,
  output logic                          write_enable,
  output logic [BANK_ADDRESS_WIDTH-1:0] write_address
);

  typedef enum logic [1:0] {
    NO_OPERATION,
    ADD_EVENT,
    DRAIN_WORD,
    CLEAR_WORD
  } operation_t;

  localparam logic [BANK_ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam logic [ACCUMULATOR_WIDTH-1:0] MOST_POSITIVE = {1'b0, {(ACCUMULATOR_WIDTH-1){1'b1}}};
  localparam logic [ACCUMULATOR_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(ACCUMULATOR_WIDTH-1){1'b0}}};

  logic                          bank_clk;
  logic                          clock_enable;

  logic                          clear_issue_q;
  logic                          clear_busy_q;
  logic                          clear_after_reset_q;
  logic [BANK_ADDRESS_WIDTH-1:0] clear_index_q;
  logic                          clear_last_write;

  logic                          running;
  logic                          issue_event;
  logic                          issue_drain;
  operation_t                    issue_kind;
  logic [BANK_ADDRESS_WIDTH-1:0] issue_address;
  logic                          read_enable;
  logic [BANK_ADDRESS_WIDTH-1:0] read_address;
  logic [BANK_DATA_WIDTH-1:0]    read_data;

  operation_t                    p1_kind_q;
  logic [BANK_ADDRESS_WIDTH-1:0] p1_address_q;
  logic                          p1_half_q;
  logic [WEIGHT_WIDTH-1:0]       p1_weight_q;
  operation_t                    p2_kind_q;
  logic [BANK_ADDRESS_WIDTH-1:0] p2_address_q;
  logic                          p2_half_q;
  logic [WEIGHT_WIDTH-1:0]       p2_weight_q;
  logic [BANK_DATA_WIDTH-1:0]    rd_q;

  logic                          fwd1_valid_q;
  logic [BANK_ADDRESS_WIDTH-1:0] fwd1_address_q;
  logic [BANK_DATA_WIDTH-1:0]    fwd1_q;
  logic                          fwd2_valid_q;
  logic [BANK_ADDRESS_WIDTH-1:0] fwd2_address_q;
  logic [BANK_DATA_WIDTH-1:0]    fwd2_q;

  logic                          forward1_hit;
  logic                          forward2_hit;
  logic [BANK_DATA_WIDTH-1:0]    current_word;
  logic [ACCUMULATOR_WIDTH-1:0]  old_value;
  logic [ACCUMULATOR_WIDTH:0]    wide_sum;
  logic [ACCUMULATOR_WIDTH-1:0]  new_value;
  logic [BANK_DATA_WIDTH-1:0]    event_word;
  logic [BANK_DATA_WIDTH-1:0]    write_data;
  logic                          write_strobe;

  // Stop the bank clock while idle
  // The macro's functional and BIST clock pins share this branch, so it runs for the whole march.
  // It also runs during reset, so that the registers behind it take their reset values even where
  // the reset net never sees a falling edge, as in a simulation that starts at zero.
  assign clock_enable = !rst_n || issue_event || drain_active || clear_issue_q || clear_start || bist_run
                     || p1_kind_q != NO_OPERATION || p2_kind_q != NO_OPERATION;

  dls_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // Pick the operation for port A (E8)
  // Clears come first, then drain words, then events from the queue head or, when the queue is
  // empty, straight from the input register.
  assign running = !clear_busy_q && !bist_run;
  assign issue_drain = drain_active;
  assign issue_event = running && head_valid && !head_entry.marker;

  always_comb begin
    if (clear_issue_q) begin
      issue_kind = CLEAR_WORD;
      issue_address = clear_index_q;
    end else if (issue_drain) begin
      issue_kind = DRAIN_WORD;
      issue_address = drain_address;
    end else if (issue_event) begin
      issue_kind = ADD_EVENT;
      issue_address = head_entry.address;
    end else begin
      issue_kind = NO_OPERATION;
      issue_address = head_entry.address;
    end
  end

  assign read_enable = (issue_event || issue_drain) && !bist_run;
  assign read_address = issue_drain ? drain_address : head_entry.address;

  assign pop = issue_event;
  assign event_credit = issue_event;
  assign marker_ready = stored_marker && running;

  // Clear every word after reset and after the march
  assign clear_last_write = p2_kind_q == CLEAR_WORD && p2_address_q == LAST_ADDRESS;
  assign initial_credits = clear_last_write && clear_after_reset_q;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_issue_q <= 1'b1;
      clear_busy_q <= 1'b1;
      clear_after_reset_q <= 1'b1;
      clear_index_q <= '0;
    end else begin
      if (clear_start) begin
        clear_issue_q <= 1'b1;
        clear_busy_q <= 1'b1;
        clear_index_q <= '0;
      end else if (clear_issue_q) begin
        clear_index_q <= clear_index_q + 1'b1;
        if (clear_index_q == LAST_ADDRESS) begin
          clear_issue_q <= 1'b0;
        end
      end
      if (clear_last_write) begin
        clear_busy_q <= 1'b0;
        clear_after_reset_q <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_busy_q;

  // Carry the operation to the write stage (E9)
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_kind_q <= NO_OPERATION;
      p2_kind_q <= NO_OPERATION;
    end else begin
      p1_kind_q <= issue_kind;
      p2_kind_q <= p1_kind_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    p1_address_q <= issue_address;
    p1_half_q <= head_entry.half;
    p1_weight_q <= head_entry.weight;
    p2_address_q <= p1_address_q;
    p2_half_q <= p1_half_q;
    p2_weight_q <= p1_weight_q;
    rd_q <= read_data;
  end

  // Forward the two latest sums over the read word
  // A read on the edge of a write to the same word returns undefined data. The newer sum wins.
  assign forward1_hit = fwd1_valid_q && fwd1_address_q == p2_address_q;
  assign forward2_hit = fwd2_valid_q && fwd2_address_q == p2_address_q;

  always_comb begin
    if (forward1_hit) begin
      current_word = fwd1_q;
    end else if (forward2_hit) begin
      current_word = fwd2_q;
    end else begin
      current_word = rd_q;
    end
  end

  // Add the weight with saturation
  assign old_value = p2_half_q ? current_word[BANK_DATA_WIDTH-1:ACCUMULATOR_WIDTH] : current_word[ACCUMULATOR_WIDTH-1:0];
  assign wide_sum = {old_value[ACCUMULATOR_WIDTH-1], old_value} + {p2_weight_q[WEIGHT_WIDTH-1], p2_weight_q};

  always_comb begin
    if (wide_sum[ACCUMULATOR_WIDTH] == wide_sum[ACCUMULATOR_WIDTH-1]) begin
      new_value = wide_sum[ACCUMULATOR_WIDTH-1:0];
    end else if (wide_sum[ACCUMULATOR_WIDTH]) begin
      new_value = MOST_NEGATIVE;
    end else begin
      new_value = MOST_POSITIVE;
    end
  end

  assign event_word = p2_half_q ? {new_value, current_word[ACCUMULATOR_WIDTH-1:0]}
                                : {current_word[BANK_DATA_WIDTH-1:ACCUMULATOR_WIDTH], new_value};

  // Write port B (E10)
  // Drain and clear write zero.
  assign write_data = (p2_kind_q == ADD_EVENT) ? event_word : '0;
  assign write_strobe = p2_kind_q != NO_OPERATION && !bist_run;

  // Move the forwarding registers on each write
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd1_valid_q <= 1'b0;
      fwd2_valid_q <= 1'b0;
    end else if (bist_run) begin
      fwd1_valid_q <= 1'b0;
      fwd2_valid_q <= 1'b0;
    end else if (write_strobe) begin
      fwd1_valid_q <= 1'b1;
      fwd2_valid_q <= fwd1_valid_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (write_strobe) begin
      fwd1_address_q <= p2_address_q;
      fwd1_q <= write_data;
      fwd2_address_q <= fwd1_address_q;
      fwd2_q <= fwd1_q;
    end
  end

  // Bank memory
  dls_sram_2p256x32 u_memory (
    .clk                (bank_clk),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_enable       (write_strobe),
    .write_address      (p2_address_q),
    .write_data         (write_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  assign capture_data = rd_q;
  assign drain_write = p2_kind_q == DRAIN_WORD;
  assign drain_data = current_word;
  assign write_enable = write_strobe;
  assign write_address = p2_address_q;

  // Check the pipeline rules
  // verilator lint_off SYNCASYNCNET
  quiet_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_run || (!head_valid && p1_kind_q == NO_OPERATION && p2_kind_q == NO_OPERATION));
  drain_behind_marker: assert property (@(posedge clk) disable iff (!rst_n) !drain_active || stored_marker);
  collision_forwarded: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(read_enable && write_strobe && read_address == p2_address_q, 2) || forward1_hit || forward2_hit);
  // verilator lint_on SYNCASYNCNET

endmodule
