// Row expansion and synapse memory port
module dls_expand
  import dls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [31:0]  row_entry,
  input  logic [3:0]   row_stamp,
  output logic         row_take,
  input  logic         key_busy,

  input  logic         access_request,
  input  logic         access_read,
  input  logic         access_memory,
  input  logic [1:0]   access_lane,
  input  logic [SYNAPSE_ADDRESS_WIDTH-1:0] access_address,
  input  logic [15:0]  access_data,
  output logic         access_grant,

  input  logic         feedback_read_request,
  input  logic         feedback_write_request,
  input  logic         feedback_aged,
  input  logic         feedback_busy,
  input  logic         feedback_memory,
  input  logic         feedback_half,
  input  logic [SYNAPSE_ADDRESS_WIDTH-1:0] feedback_address,
  input  logic [3:0]   feedback_delay,
  output logic         feedback_read_grant,
  output logic         feedback_write_grant,
  output logic         feedback_word_valid,

  output logic         word_valid,
  output logic [3:0]   word_mask,
  output logic [3:0]   word_stamp,
  output logic [127:0] word,
  input  logic         word_accept,
  output logic         read_valid,

  input  logic         bist_run_q,
  input  logic         march_start,
  output logic [1:0]   march_done,
  output logic [1:0]   march_fail,

  input  logic [3:0]   timestep,
  output logic         tick_blocked,
  output logic         idle
);

  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_ACCESS = 2'd1;
  localparam logic [1:0] KIND_FEEDBACK = 2'd2;

  logic         row_active_q;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] row_address_q;
  logic [9:0]   row_left_q;
  logic [3:0]   row_stamp_q;

  logic         read_pending_q;
  logic [1:0]   read_kind_q;
  logic [3:0]   read_mask_q;
  logic [3:0]   read_stamp_q;

  logic         syn_valid_q;
  logic [1:0]   syn_kind_q;
  logic [3:0]   syn_mask_q;
  logic [3:0]   syn_stamp_q;
  logic [127:0] syn_q;
  logic         capture_clk;
`ifdef ACAMAR_DLS_2K
  logic         syn_hold_valid_q;
  logic [7:0]   syn_hold_select_q;
  logic [1:0]   syn_hold_kind_q;
  logic [3:0]   syn_hold_mask_q;
  logic [3:0]   syn_hold_stamp_q;
  logic [127:0] syn_hold_q;
  logic         hold_clk;
  logic         hold_load;
  logic         hold_valid_next;
  logic [1:0]   head_kind;
`endif

  logic [SYNAPSE_ADDRESS_WIDTH-1:0] entry_base;
  logic [9:0]   entry_length;
  logic         entry_empty;
  logic         row_last;
  logic         row_load;
  logic [3:0]   row_mask;

  logic         access_ready;
  logic         select_write_back;
  logic         select_access;
  logic         select_urgent;
  logic         select_row;
  logic         select_feedback;
  logic         word_consume;
  logic         syn_capture;
  logic         port_free;
  logic         grant_write_back;
  logic         grant_access;
  logic         grant_row;
  logic         grant_feedback;
  logic         read_issue;
  logic [1:0]   write_memory;

  logic         port_clock_enable;
  logic [1:0]   macro_clk;
  logic [1:0]   memory_enable;
  logic [1:0]   write_enable;
  logic [1:0]   read_enable;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] address;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [63:0]  read_data [2];

  logic [1:0]   bist_enable;
  logic [1:0]   bist_memory_enable;
  logic [1:0]   bist_write_enable;
  logic [1:0]   bist_read_enable;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] bist_address [2];
  logic [63:0]  bist_write_data [2];
  logic [1:0]   unused_march_busy;
  logic         unused_entry_bits;

  // Decode the key table entry
`ifdef ACAMAR_DLS_2K
  assign entry_base = {row_entry[19], row_entry[7:0]};
  assign unused_entry_bits = ^row_entry[31:20];
`else
  assign entry_base = row_entry[7:0];
  assign unused_entry_bits = ^row_entry[31:19];
`endif
  assign entry_length = row_entry[17:8];
  assign entry_empty = !row_entry[18] || (entry_length == 10'd0);

  // Choose the port user from registered state
  // A configuration access waits for every earlier row, and a write waits while a feedback
  // update is between its read and its write. Feedback reads fill idle cycles, or take a
  // cycle from a row once they have waited long.
  assign access_ready = access_request && !key_busy && !row_active_q && (access_read || !feedback_busy);
  assign select_write_back = feedback_write_request;
  assign select_access = !select_write_back && access_ready;
  assign select_urgent = !select_write_back && !select_access && feedback_read_request && feedback_aged;
  assign select_row = !select_write_back && !select_access && !select_urgent && row_active_q;
  assign select_feedback = select_urgent
                        || (!select_write_back && !select_access && !row_active_q && feedback_read_request);

`ifdef ACAMAR_DLS_2K
  // Use the port only when the macro output word has a place at the next edge
  // syn_q and syn_hold_q queue two words, the older one in syn_hold_q. The grant looks only at
  // registers, so that no macro pin waits on the crossbar's accept, which comes late after the
  // slower read of the 512-word macros. The accept still decides the capture, whose enable only
  // gates clocks.
  assign head_kind = syn_hold_valid_q ? syn_hold_kind_q : syn_kind_q;
  assign word_consume = syn_valid_q && ((head_kind != KIND_ROW) || word_accept);
  assign syn_capture = read_pending_q && (!syn_hold_valid_q || word_consume);
  assign hold_load = syn_capture && syn_valid_q && (syn_hold_valid_q || !word_consume);
  assign port_free = !read_pending_q || !syn_hold_valid_q;
`else
  // Use the port only when the macro output is free
  // The macro output holds a read word until syn_q takes it, so a new read or a write waits
  // until that word is taken on the same edge or earlier. The output is never asked to hold a
  // word across a write.
  assign word_consume = syn_valid_q && ((syn_kind_q != KIND_ROW) || word_accept);
  assign syn_capture = read_pending_q && (!syn_valid_q || word_consume);
  assign port_free = !read_pending_q || syn_capture;
`endif

  // A configuration access waits for an empty macro output outright, so that its grant, which
  // frees in_q, comes from registers and not through the crossbar's accept.
  assign grant_write_back = select_write_back && port_free;
  assign grant_access = select_access && !read_pending_q;
  assign grant_row = select_row && port_free;
  assign grant_feedback = select_feedback && port_free;

  // Drive the functional ports
  assign read_issue = grant_row || grant_feedback || (grant_access && access_read);
  assign write_memory[0] = (grant_access && !access_read && !access_memory)
                        || (grant_write_back && !feedback_memory);
  assign write_memory[1] = (grant_access && !access_read && access_memory)
                        || (grant_write_back && feedback_memory);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      memory_enable[m] = !bist_run_q && (read_issue || write_memory[m]);
      write_enable[m] = !bist_run_q && write_memory[m];
      read_enable[m] = !bist_run_q && read_issue;
    end
  end

  assign address = (select_write_back || select_feedback) ? feedback_address
                 : (select_access ? access_address : row_address_q);
  assign write_data = select_write_back ? {2{3'd0, feedback_delay, 25'd0}} : {4{access_data}};
  assign write_mask = select_write_back ? (feedback_half ? 64'h1E00_0000_0000_0000 : 64'h0000_0000_1E00_0000)
                    : (64'h0000_0000_0000_FFFF << {access_lane, 4'd0});

  // Gate both macro branches while no user is waiting
  assign port_clock_enable = bist_run_q || row_active_q || access_request
                          || feedback_read_request || feedback_write_request;

  dls_clock_gate u_clock_gate_0 (
    .clk       (clk),
    .enable    (port_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk[0])
  );

  dls_clock_gate u_clock_gate_1 (
    .clk       (clk),
    .enable    (port_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk[1])
  );

`ifdef ACAMAR_DLS_2K
  dls_sram_1p512x64 u_sram_0 (
`else
  dls_sram_1p256x64 u_sram_0 (
`endif
    .clk                (macro_clk[0]),
    .memory_enable      (memory_enable[0]),
    .write_enable       (write_enable[0]),
    .read_enable        (read_enable[0]),
    .address            (address),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write_enable  (bist_write_enable[0]),
    .bist_read_enable   (bist_read_enable[0]),
    .bist_address       (bist_address[0]),
    .bist_write_data    (bist_write_data[0])
  );

`ifdef ACAMAR_DLS_2K
  dls_sram_1p512x64 u_sram_1 (
`else
  dls_sram_1p256x64 u_sram_1 (
`endif
    .clk                (macro_clk[1]),
    .memory_enable      (memory_enable[1]),
    .write_enable       (write_enable[1]),
    .read_enable        (read_enable[1]),
    .address            (address),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write_enable  (bist_write_enable[1]),
    .bist_read_enable   (bist_read_enable[1]),
    .bist_address       (bist_address[1]),
    .bist_write_data    (bist_write_data[1])
  );

  // Step through the row, four synapses a word
  assign row_last = row_left_q <= 10'd4;
  assign row_load = row_valid && !entry_empty && (!row_active_q || (grant_row && row_last));
  assign row_take = row_valid && (entry_empty || row_load);

  always_comb begin
    case (row_left_q)
      10'd1: row_mask = 4'b0001;
      10'd2: row_mask = 4'b0011;
      10'd3: row_mask = 4'b0111;
      default: row_mask = 4'b1111;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active_q <= 1'b0;
    end else if (row_load) begin
      row_active_q <= 1'b1;
    end else if (grant_row && row_last) begin
      row_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_address_q <= entry_base;
      row_left_q <= entry_length;
      row_stamp_q <= row_stamp;
    end else if (grant_row) begin
      row_address_q <= row_address_q + SYNAPSE_ADDRESS_WIDTH'(1);
      row_left_q <= row_left_q - 10'd4;
    end
  end

`ifdef ACAMAR_DLS_2K
  // Follow each read to syn_q, and a word that waits there to syn_hold_q
  // The select of the word multiplexer has a copy for each 16 bits, placed beside them along
  // the macros' pin edge.
  always_comb begin
    hold_valid_next = syn_hold_valid_q;
    if (hold_load) begin
      hold_valid_next = 1'b1;
    end else if (word_consume) begin
      hold_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      syn_valid_q <= 1'b0;
      syn_hold_valid_q <= 1'b0;
      syn_hold_select_q <= 8'd0;
    end else begin
      read_pending_q <= read_issue || (read_pending_q && !syn_capture);
      if (syn_capture) begin
        syn_valid_q <= 1'b1;
      end else if (word_consume && !syn_hold_valid_q) begin
        syn_valid_q <= 1'b0;
      end
      syn_hold_valid_q <= hold_valid_next;
      syn_hold_select_q <= {8{hold_valid_next}};
    end
  end
`else
  // Follow each read to syn_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      syn_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue || (read_pending_q && !syn_capture);
      if (syn_capture) begin
        syn_valid_q <= 1'b1;
      end else if (word_consume) begin
        syn_valid_q <= 1'b0;
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_kind_q <= grant_row ? KIND_ROW : (grant_feedback ? KIND_FEEDBACK : KIND_ACCESS);
      read_mask_q <= row_mask;
      read_stamp_q <= row_stamp_q;
    end
    if (syn_capture) begin
      syn_kind_q <= read_kind_q;
      syn_mask_q <= read_mask_q;
      syn_stamp_q <= read_stamp_q;
    end
  end

  // Capture the read words, and every cycle of BIST for the march compare
  // The enable gates the clock, not the data, so that read data reaches syn_q through no logic.
  dls_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (syn_capture || bist_run_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    syn_q <= {read_data[1], read_data[0]};
  end

`ifdef ACAMAR_DLS_2K
  // Move the word in syn_q behind the word that lands
  dls_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    syn_hold_q <= syn_q;
    syn_hold_kind_q <= syn_kind_q;
    syn_hold_mask_q <= syn_mask_q;
    syn_hold_stamp_q <= syn_stamp_q;
  end
`endif

  // March engines
  dls_march #(
    .WIDTH         (64),
    .TWO_PORT      (1'b0),
    .ADDRESS_WIDTH (SYNAPSE_ADDRESS_WIDTH)
  ) u_march_syn0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start),
    .capture_data       (syn_q[63:0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write_enable  (bist_write_enable[0]),
    .bist_read_enable   (bist_read_enable[0]),
    .bist_address       (bist_address[0]),
    .bist_write_data    (bist_write_data[0]),
    .busy               (unused_march_busy[0]),
    .done               (march_done[0]),
    .fail               (march_fail[0])
  );

  dls_march #(
    .WIDTH         (64),
    .TWO_PORT      (1'b0),
    .ADDRESS_WIDTH (SYNAPSE_ADDRESS_WIDTH)
  ) u_march_syn1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start),
    .capture_data       (syn_q[127:64]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write_enable  (bist_write_enable[1]),
    .bist_read_enable   (bist_read_enable[1]),
    .bist_address       (bist_address[1]),
    .bist_write_data    (bist_write_data[1]),
    .busy               (unused_march_busy[1]),
    .done               (march_done[1]),
    .fail               (march_fail[1])
  );

  // Report to the crossbar, the feedback unit and the return link
`ifdef ACAMAR_DLS_2K
  // Show the held word first
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word[16*k +: 16] = syn_hold_select_q[k] ? syn_hold_q[16*k +: 16] : syn_q[16*k +: 16];
    end
  end

  assign word_valid = syn_valid_q && (head_kind == KIND_ROW);
  assign word_mask = syn_hold_valid_q ? syn_hold_mask_q : syn_mask_q;
  assign word_stamp = syn_hold_valid_q ? syn_hold_stamp_q : syn_stamp_q;
  assign feedback_word_valid = syn_valid_q && (head_kind == KIND_FEEDBACK);
  assign read_valid = syn_valid_q && (head_kind == KIND_ACCESS);
`else
  assign word_valid = syn_valid_q && (syn_kind_q == KIND_ROW);
  assign word_mask = syn_mask_q;
  assign word_stamp = syn_stamp_q;
  assign word = syn_q;
  assign feedback_word_valid = syn_valid_q && (syn_kind_q == KIND_FEEDBACK);
  assign read_valid = syn_valid_q && (syn_kind_q == KIND_ACCESS);
`endif
  assign access_grant = grant_access;
  assign feedback_read_grant = grant_feedback;
  assign feedback_write_grant = grant_write_back;

`ifdef ACAMAR_DLS_2K
  assign tick_blocked = (row_active_q && (row_stamp_q == timestep))
                     || (read_pending_q && (read_kind_q == KIND_ROW) && (read_stamp_q == timestep))
                     || (syn_valid_q && (syn_kind_q == KIND_ROW) && (syn_stamp_q == timestep))
                     || (syn_hold_valid_q && (syn_hold_kind_q == KIND_ROW) && (syn_hold_stamp_q == timestep));
  assign idle = !row_active_q && !read_pending_q && !syn_valid_q && !syn_hold_valid_q;
`else
  assign tick_blocked = (row_active_q && (row_stamp_q == timestep))
                     || (read_pending_q && (read_kind_q == KIND_ROW) && (read_stamp_q == timestep))
                     || (word_valid && (syn_stamp_q == timestep));
  assign idle = !row_active_q && !read_pending_q && !syn_valid_q;
`endif

  // Keep functional accesses off the macros during BIST
  // verilator lint_off SYNCASYNCNET
  fence_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_run_q || (!read_issue && (write_memory == 2'b00)));
  // verilator lint_on SYNCASYNCNET

  // Grant only a waiting user
  // verilator lint_off SYNCASYNCNET
  grant_needs_request: assert property (@(posedge clk) disable iff (!rst_n)
    (!grant_access || access_request) && (!grant_feedback || feedback_read_request)
    && (!grant_write_back || feedback_write_request));
  // verilator lint_on SYNCASYNCNET
`ifdef ACAMAR_DLS_2K

  // Land a read word only where it has a place
  // verilator lint_off SYNCASYNCNET
  land_with_place: assert property (@(posedge clk) disable iff (!rst_n)
    !(syn_capture && syn_valid_q && syn_hold_valid_q && !word_consume));
  // verilator lint_on SYNCASYNCNET

  // Take the word on the macro output on the edge of every new read
  // verilator lint_off SYNCASYNCNET
  read_over_landing: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_issue && read_pending_q) || syn_capture);
  // verilator lint_on SYNCASYNCNET

  // Keep the read order: the held word is the older, and no waiting word is dropped
  // verilator lint_off SYNCASYNCNET
  hold_behind_syn: assert property (@(posedge clk) disable iff (!rst_n)
    !syn_hold_valid_q || syn_valid_q);
  hold_from_older: assert property (@(posedge clk) disable iff (!rst_n)
    !hold_load || (syn_capture && syn_valid_q));
  syn_word_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !(syn_capture && syn_valid_q) || hold_load || (word_consume && !syn_hold_valid_q));
  hold_takes_syn: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(hold_load) || (syn_hold_q == $past(syn_q)));
  // verilator lint_on SYNCASYNCNET

  // Keep the select copies equal, and the held word empty in BIST
  // verilator lint_off SYNCASYNCNET
  select_copies: assert property (@(posedge clk) disable iff (!rst_n)
    syn_hold_select_q == {8{syn_hold_valid_q}});
  hold_empty_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_run_q || !syn_hold_valid_q);
  // verilator lint_on SYNCASYNCNET

  // Grant no configuration write from a feedback read until its write-back
  // The feedback unit is busy over exactly that span, wherever its word waits.
  // verilator lint_off SYNCASYNCNET
  feedback_span_opens: assert property (@(posedge clk) disable iff (!rst_n)
    grant_feedback |=> feedback_busy);
  feedback_span_holds: assert property (@(posedge clk) disable iff (!rst_n)
    feedback_busy && !grant_write_back |=> feedback_busy);
  no_write_in_feedback_span: assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_access && !access_read && feedback_busy));
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
