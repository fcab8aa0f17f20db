// Bank event queue and credit return
module ring_queue
  import dls_pkg::*;
#(
  parameter int DEPTH = EVENT_QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_valid,
  input  bank_entry_t first_entry,
  input  logic        second_valid,
  input  bank_entry_t second_entry,
  input  logic        pop,
  input  logic        marker_pop,
  output logic        head_valid,
  output bank_entry_t head_entry,
  output logic        empty,
  output logic        stored_marker,
  input  logic        event_credit,
  input  logic        initial_credits,
  output logic        ev_credit
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  bank_entry_t [DEPTH-1:0] entry_value;
  logic [INDEX_WIDTH-1:0]  read_index_q;
  logic [INDEX_WIDTH-1:0]  write_index_q;
  logic [INDEX_WIDTH-1:0]  write_index_next;
  logic [COUNT_WIDTH-1:0]  count_q;
  logic [COUNT_WIDTH-1:0]  owed_q;
  logic                    credit_q;

  bank_entry_t             stored_head;
  logic                    stored;
  logic                    bypass;
  logic                    stored_pop;
  logic                    write0_valid;
  bank_entry_t             write0_entry;
  logic                    write1_valid;
  logic [COUNT_WIDTH:0]    count_next;
  logic [COUNT_WIDTH:0]    owed_next;

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + INDEX_WIDTH'(1);
  endfunction

  // Present the head, or the first incoming entry when empty
  assign stored = count_q != '0;
  always_comb begin
    stored_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index_q == INDEX_WIDTH'(e)) begin
        stored_head = entry_value[e];
      end
    end
  end

  assign head_valid = stored || first_valid;
  assign head_entry = stored ? stored_head : first_entry;
  assign empty = !stored;
  assign stored_marker = stored && stored_head.marker;

  // Decide what is written
  // A popped entry taken straight from the bus (bypass) is not stored.
  assign bypass = !stored && pop;
  assign stored_pop = stored && (pop || marker_pop);
  assign write0_valid = bypass ? second_valid : first_valid;
  assign write0_entry = bypass ? second_entry : first_entry;
  assign write1_valid = !bypass && second_valid;
  assign write_index_next = advance(write_index_q);

  // Write up to two entries
  // Each entry has a clock gate of its own that opens only on the edge that writes it, so the
  // entries that hold take no clock.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        write0_hit;
    logic        write1_hit;
    logic        entry_clk;
    bank_entry_t entry_q;

    assign write0_hit = write0_valid && write_index_q == INDEX_WIDTH'(e);
    assign write1_hit = write1_valid && write_index_next == INDEX_WIDTH'(e);

    dls_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write0_hit || write1_hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write0_hit ? write0_entry : second_entry;
    end

    assign entry_value[e] = entry_q;
  end

  // Move the indices and the count
  assign count_next = {1'b0, count_q} + (COUNT_WIDTH+1)'(write0_valid) + (COUNT_WIDTH+1)'(write1_valid)
                    - (COUNT_WIDTH+1)'(stored_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= '0;
      write_index_q <= '0;
      count_q <= '0;
    end else begin
      if (stored_pop) begin
        read_index_q <= advance(read_index_q);
      end
      if (write0_valid && write1_valid) begin
        write_index_q <= advance(write_index_next);
      end else if (write0_valid) begin
        write_index_q <= write_index_next;
      end
      count_q <= count_next[COUNT_WIDTH-1:0];
    end
  end

  // Return owed credits one a cycle
  // A credit waits one edge in the owed count before its pulse, so the top counts an event's
  // credit no earlier than the edge of the event's write. A marker's credit is owed when the
  // marker leaves the queue, on the edge of its drain's last clear.
  assign owed_next = {1'b0, owed_q} - (COUNT_WIDTH+1)'(owed_q != '0) + (COUNT_WIDTH+1)'(event_credit)
                   + (COUNT_WIDTH+1)'(marker_pop) + (initial_credits ? (COUNT_WIDTH+1)'(DEPTH) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= owed_q != '0;
      owed_q <= owed_next[COUNT_WIDTH-1:0];
    end
  end

  assign ev_credit = credit_q;

  // Check the queue rules
  // verilator lint_off SYNCASYNCNET
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) count_next <= (COUNT_WIDTH+1)'(DEPTH));
  pop_event_only: assert property (@(posedge clk) disable iff (!rst_n) !pop || (head_valid && !head_entry.marker));
  pop_marker_only: assert property (@(posedge clk) disable iff (!rst_n) !marker_pop || stored_marker);
  owed_bounded: assert property (@(posedge clk) disable iff (!rst_n) owed_next <= (COUNT_WIDTH+1)'(DEPTH));
  // verilator lint_on SYNCASYNCNET

endmodule
