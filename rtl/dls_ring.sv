// Accumulator ring partition
module dls_ring
  import dls_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANE_COUNT-1:0]               ev_valid,
  input  logic [LANE_COUNT*EVENT_WIDTH-1:0]   ev_data,
  input  logic                                ev_tick,
  output logic [BANK_COUNT-1:0]               ev_credit,
  input  logic                                bist_start,
  output logic                                bist_done,
  output logic [BANK_COUNT-1:0]               bist_fail,
  input  logic                                scan_en,
  input  logic                                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                          scan_out,
  output logic                                dr_valid,
  output logic [WORD_INDEX_WIDTH-1:0]         dr_word,
  output logic [DRAIN_DATA_WIDTH-1:0]         dr_data
);

  logic                                     rst_local_n;

  logic [BANK_COUNT-1:0]                    first_valid;
  bank_entry_t [BANK_COUNT-1:0]             first_entry;
  logic [BANK_COUNT-1:0]                    second_valid;
  bank_entry_t                              second_entry;

  logic [BANK_COUNT-1:0]                    pop;
  logic [BANK_COUNT-1:0]                    head_valid;
  bank_entry_t [BANK_COUNT-1:0]             head_entry;
  logic [BANK_COUNT-1:0]                    queue_empty;
  logic [BANK_COUNT-1:0]                    stored_marker;
  logic [BANK_COUNT-1:0]                    event_credit;
  logic [BANK_COUNT-1:0]                    initial_credits;

  logic                                     marker_pop;
  logic [BANK_COUNT-1:0]                    marker_ready;
  logic                                     drain_active;
  logic [BANK_ADDRESS_WIDTH-1:0]            drain_address;
  logic [BANK_COUNT-1:0]                    drain_write;
  logic [DRAIN_DATA_WIDTH-1:0]              drain_data;

  logic                                     bist_run;
  logic                                     clear_start;
  logic [BANK_COUNT-1:0]                    clear_busy;
  logic [BANK_COUNT*BANK_DATA_WIDTH-1:0]    capture_data;
  logic [BANK_COUNT-1:0]                    bank_bist_enable;
  logic [BANK_COUNT-1:0]                    bank_bist_memory_enable;
  logic [BANK_COUNT-1:0]                    bank_bist_write_enable;
  logic [BANK_COUNT-1:0]                    bank_bist_read_enable;
  logic [BANK_COUNT*SRAM_ADDRESS_WIDTH-1:0] bank_bist_address;
  logic [BANK_COUNT*BANK_DATA_WIDTH-1:0]    bank_bist_write_data;

  logic [BANK_COUNT-1:0]                    write_enable;
  logic [BANK_COUNT*BANK_ADDRESS_WIDTH-1:0] write_address;

  // Register the synchronized reset once more
  dls_reset_sync #(
    .STAGES (1)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_local_n)
  );

  // Take the event bus
  ring_input u_input (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .ev_tick      (ev_tick),
    .first_valid  (first_valid),
    .first_entry  (first_entry),
    .second_valid (second_valid),
    .second_entry (second_entry)
  );

  // Queue events per bank
  ring_queue u_queue_0 (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .first_valid     (first_valid[0]),
    .first_entry     (first_entry[0]),
    .second_valid    (second_valid[0]),
    .second_entry    (second_entry),
    .pop             (pop[0]),
    .marker_pop      (marker_pop),
    .head_valid      (head_valid[0]),
    .head_entry      (head_entry[0]),
    .empty           (queue_empty[0]),
    .stored_marker   (stored_marker[0]),
    .event_credit    (event_credit[0]),
    .initial_credits (initial_credits[0]),
    .ev_credit       (ev_credit[0])
  );

  ring_queue u_queue_1 (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .first_valid     (first_valid[1]),
    .first_entry     (first_entry[1]),
    .second_valid    (second_valid[1]),
    .second_entry    (second_entry),
    .pop             (pop[1]),
    .marker_pop      (marker_pop),
    .head_valid      (head_valid[1]),
    .head_entry      (head_entry[1]),
    .empty           (queue_empty[1]),
    .stored_marker   (stored_marker[1]),
    .event_credit    (event_credit[1]),
    .initial_credits (initial_credits[1]),
    .ev_credit       (ev_credit[1])
  );

  ring_queue u_queue_2 (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .first_valid     (first_valid[2]),
    .first_entry     (first_entry[2]),
    .second_valid    (second_valid[2]),
    .second_entry    (second_entry),
    .pop             (pop[2]),
    .marker_pop      (marker_pop),
    .head_valid      (head_valid[2]),
    .head_entry      (head_entry[2]),
    .empty           (queue_empty[2]),
    .stored_marker   (stored_marker[2]),
    .event_credit    (event_credit[2]),
    .initial_credits (initial_credits[2]),
    .ev_credit       (ev_credit[2])
  );

  ring_queue u_queue_3 (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .first_valid     (first_valid[3]),
    .first_entry     (first_entry[3]),
    .second_valid    (second_valid[3]),
    .second_entry    (second_entry),
    .pop             (pop[3]),
    .marker_pop      (marker_pop),
    .head_valid      (head_valid[3]),
    .head_entry      (head_entry[3]),
    .empty           (queue_empty[3]),
    .stored_marker   (stored_marker[3]),
    .event_credit    (event_credit[3]),
    .initial_credits (initial_credits[3]),
    .ev_credit       (ev_credit[3])
  );

  // Accumulate in the banks
  ring_bank u_bank_0 (
    .clk                (clk),
    .rst_n              (rst_local_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[0]),
    .head_entry         (head_entry[0]),
    .pop                (pop[0]),
    .stored_marker      (stored_marker[0]),
    .marker_ready       (marker_ready[0]),
    .drain_active       (drain_active),
    .drain_address      (drain_address),
    .drain_write        (drain_write[0]),
    .drain_data         (drain_data[0*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .event_credit       (event_credit[0]),
    .initial_credits    (initial_credits[0]),
    .bist_run           (bist_run),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[0]),
    .bist_enable        (bank_bist_enable[0]),
    .bist_memory_enable (bank_bist_memory_enable[0]),
    .bist_write_enable  (bank_bist_write_enable[0]),
    .bist_read_enable   (bank_bist_read_enable[0]),
    .bist_address       (bank_bist_address[0*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[0*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .capture_data       (capture_data[0*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .write_enable       (write_enable[0]),
    .write_address      (write_address[0*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH])
  );

  ring_bank u_bank_1 (
    .clk                (clk),
    .rst_n              (rst_local_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[1]),
    .head_entry         (head_entry[1]),
    .pop                (pop[1]),
    .stored_marker      (stored_marker[1]),
    .marker_ready       (marker_ready[1]),
    .drain_active       (drain_active),
    .drain_address      (drain_address),
    .drain_write        (drain_write[1]),
    .drain_data         (drain_data[1*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .event_credit       (event_credit[1]),
    .initial_credits    (initial_credits[1]),
    .bist_run           (bist_run),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[1]),
    .bist_enable        (bank_bist_enable[1]),
    .bist_memory_enable (bank_bist_memory_enable[1]),
    .bist_write_enable  (bank_bist_write_enable[1]),
    .bist_read_enable   (bank_bist_read_enable[1]),
    .bist_address       (bank_bist_address[1*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[1*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .capture_data       (capture_data[1*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .write_enable       (write_enable[1]),
    .write_address      (write_address[1*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH])
  );

  ring_bank u_bank_2 (
    .clk                (clk),
    .rst_n              (rst_local_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[2]),
    .head_entry         (head_entry[2]),
    .pop                (pop[2]),
    .stored_marker      (stored_marker[2]),
    .marker_ready       (marker_ready[2]),
    .drain_active       (drain_active),
    .drain_address      (drain_address),
    .drain_write        (drain_write[2]),
    .drain_data         (drain_data[2*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .event_credit       (event_credit[2]),
    .initial_credits    (initial_credits[2]),
    .bist_run           (bist_run),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[2]),
    .bist_enable        (bank_bist_enable[2]),
    .bist_memory_enable (bank_bist_memory_enable[2]),
    .bist_write_enable  (bank_bist_write_enable[2]),
    .bist_read_enable   (bank_bist_read_enable[2]),
    .bist_address       (bank_bist_address[2*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[2*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .capture_data       (capture_data[2*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .write_enable       (write_enable[2]),
    .write_address      (write_address[2*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH])
  );

  ring_bank u_bank_3 (
    .clk                (clk),
    .rst_n              (rst_local_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[3]),
    .head_entry         (head_entry[3]),
    .pop                (pop[3]),
    .stored_marker      (stored_marker[3]),
    .marker_ready       (marker_ready[3]),
    .drain_active       (drain_active),
    .drain_address      (drain_address),
    .drain_write        (drain_write[3]),
    .drain_data         (drain_data[3*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .event_credit       (event_credit[3]),
    .initial_credits    (initial_credits[3]),
    .bist_run           (bist_run),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[3]),
    .bist_enable        (bank_bist_enable[3]),
    .bist_memory_enable (bank_bist_memory_enable[3]),
    .bist_write_enable  (bank_bist_write_enable[3]),
    .bist_read_enable   (bank_bist_read_enable[3]),
    .bist_address       (bank_bist_address[3*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[3*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .capture_data       (capture_data[3*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .write_enable       (write_enable[3]),
    .write_address      (write_address[3*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH])
  );

  // Drain the four banks together
  ring_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .marker_ready  (marker_ready),
    .marker_pop    (marker_pop),
    .drain_active  (drain_active),
    .drain_address (drain_address),
    .drain_write   (drain_write),
    .drain_data    (drain_data),
    .dr_valid      (dr_valid),
    .dr_word       (dr_word),
    .dr_data       (dr_data)
  );

  // Test the bank memories
  ring_bist u_bist (
    .clk                     (clk),
    .rst_n                   (rst_local_n),
    .scan_en                 (scan_en),
    .bist_start              (bist_start),
    .capture_data            (capture_data),
    .clear_busy              (clear_busy),
    .bist_run                (bist_run),
    .clear_start             (clear_start),
    .bank_bist_enable        (bank_bist_enable),
    .bank_bist_memory_enable (bank_bist_memory_enable),
    .bank_bist_write_enable  (bank_bist_write_enable),
    .bank_bist_read_enable   (bank_bist_read_enable),
    .bank_bist_address       (bank_bist_address),
    .bank_bist_write_data    (bank_bist_write_data),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail)
  );

  // Leave the scan chains to the layout flow
  assign scan_out = '0;

  // Check the uncontended latency, E7 to E10
  // An event that ev_q takes at E7 and that finds its bank's queue empty and its bank free is
  // written to its bank at E10, the third edge after E7.
  // verilator lint_off SYNCASYNCNET
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_latency
    latency_e7_e10: assert property (@(posedge clk) disable iff (!rst_local_n)
      !$past(first_valid[b] && queue_empty[b] && pop[b], 2)
      || (write_enable[b] && write_address[b*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH] == $past(first_entry[b].address, 2)));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
