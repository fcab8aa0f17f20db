// Acamar-DLS top level
`ifdef ACAMAR_DLS_2K
module acamar_dls_2k
`else
module acamar_dls
`endif
  import dls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rtin_valid,
  input  logic [39:0]  rtin_data,
  output logic         rtin_ready,

  output logic         rtout_valid,
  output logic [39:0]  rtout_data,
  input  logic         rtout_ready,

  input  logic         tick,

  input  logic         fb_valid,
  input  logic [SYNAPSE_ADDRESS_WIDTH+1:0] fb_synapse,
  input  logic         fb_later,
  output logic         fb_ready,

  output logic [3:0]   dr_valid,
  output logic [15:0]  dr_word,
  output logic [511:0] dr_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RING_COUNT = 4;
  localparam int BUS_WIDTH = LANE_COUNT * EVENT_WIDTH;

  logic         rst_sync_n;

  // Input register
  logic         in_valid;
  logic [1:0]   in_target;
  logic [1:0]   in_lane;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] in_address;
  logic [15:0]  in_data;
  logic [3:0]   in_stamp;
  logic         in_is_spike;
  logic         in_is_read;
  logic         take_spike;
  logic         take_key_write;
  logic         take_key_read;
  logic         take_register_write;
  logic         take_register_read;
  logic         access_request;
  logic         access_grant;
  logic         bad_opcode;
  logic         bist_pending;
  logic         read_launch;
  logic         read_free;

  // Key table
  logic         key_stage_free;
  logic         key_write_free;
  logic         row_valid;
  logic [31:0]  row_entry;
  logic [3:0]   row_stamp;
  logic         row_take;
  logic         invalid_key;
  logic         key_read_valid;
  logic         key_busy;
  logic         clear_start;
  logic         clear_busy;

  // Expansion and feedback
  logic         feedback_read_request;
  logic         feedback_write_request;
  logic         feedback_aged;
  logic         feedback_busy;
  logic         feedback_memory;
  logic         feedback_half;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] feedback_address;
  logic [3:0]   feedback_delay;
  logic         feedback_read_grant;
  logic         feedback_write_grant;
  logic         feedback_word_valid;
  logic         feedback_idle;
  logic         feedback_empty;
  logic         feedback_quiet;
  logic         word_valid;
  logic [3:0]   word_mask;
  logic [3:0]   word_stamp;
  logic [127:0] word;
  logic         word_accept;
  logic         synapse_read_valid;
  logic         expand_idle;

  // Ticks
  logic [3:0]   arrival;
  logic [3:0]   timestep;
  logic [3:0]   pending;
  logic         pending_nonzero;
  logic         tick_lost;
  logic         commit;
  logic [2:0]   tick_blocked;
  logic         crossbar_home;

  // Registers and BIST
  logic         spike_enable;
  logic         feedback_enable;
  logic         bist_start;
  logic [15:0]  register_data;
  logic         ready;
  logic         bist_hold;
  logic         tick_hold;
  logic         bist_run_q;
  logic         march_start;
  logic [3:0]   ring_start;
  logic [2:0]   march_done;
  logic [2:0]   march_fail;
  logic         bist_running;
  logic         bist_done;
  logic         bist_pass;
  logic [18:0]  bist_fail;

  // Partitions
  logic [RING_COUNT*LANE_COUNT-1:0]       ring_ev_valid;
  logic [RING_COUNT*BUS_WIDTH-1:0]        ring_ev_data;
  logic [RING_COUNT-1:0]                  ring_ev_tick;
  logic [RING_COUNT*BANK_COUNT-1:0]       ring_ev_credit;
  logic [RING_COUNT-1:0]                  ring_bist_done;
  logic [RING_COUNT*BANK_COUNT-1:0]       ring_bist_fail;
  logic [RING_COUNT*8-1:0]                ring_scan_out;
  logic [RING_COUNT-1:0]                  ring_dr_valid;
  logic [RING_COUNT*WORD_INDEX_WIDTH-1:0] ring_dr_word;
  logic [RING_COUNT*DRAIN_DATA_WIDTH-1:0] ring_dr_data;

  logic [3:0]   dr_valid_q;
  logic [15:0]  dr_word_q;
  logic [7:0]   unused_scan;

  // Synchronize the reset release
  dls_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Router input
  dls_link_in u_link_in (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .rtin_valid          (rtin_valid),
    .rtin_data           (rtin_data),
    .rtin_ready          (rtin_ready),
    .link_enable         (ready),
    .arrival             (arrival),
    .timestep            (timestep),
    .spike_enable        (spike_enable),
    .memory_hold         (bist_hold),
    .key_stage_free      (key_stage_free),
    .key_write_free      (key_write_free),
    .access_grant        (access_grant),
    .read_free           (read_free),
    .response_waiting    (rtout_valid),
    .in_valid            (in_valid),
    .in_target           (in_target),
    .in_lane             (in_lane),
    .in_address          (in_address),
    .in_data             (in_data),
    .in_stamp            (in_stamp),
    .in_is_spike         (in_is_spike),
    .in_is_read          (in_is_read),
    .take_spike          (take_spike),
    .take_key_write      (take_key_write),
    .take_key_read       (take_key_read),
    .take_register_write (take_register_write),
    .take_register_read  (take_register_read),
    .access_request      (access_request),
    .bad_opcode          (bad_opcode),
    .tick_blocked        (tick_blocked[0]),
    .bist_pending        (bist_pending)
  );

  // Key translation
  dls_key_table u_key_table (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_is_spike    (in_is_spike),
    .in_lane        (in_lane),
    .in_address     (in_address[7:0]),
    .in_data        (in_data),
    .in_stamp       (in_stamp),
    .take_spike     (take_spike),
    .take_key_write (take_key_write),
    .take_key_read  (take_key_read),
    .key_stage_free (key_stage_free),
    .key_write_free (key_write_free),
    .row_valid      (row_valid),
    .row_entry      (row_entry),
    .row_stamp      (row_stamp),
    .row_take       (row_take),
    .read_valid     (key_read_valid),
    .key_busy       (key_busy),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .bist_run_q     (bist_run_q),
    .march_start    (march_start),
    .march_done     (march_done[0]),
    .march_fail     (march_fail[0]),
    .timestep       (timestep),
    .tick_blocked   (tick_blocked[1])
  );

  // Row expansion
  dls_expand u_expand (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .scan_en                (scan_en),
    .row_valid              (row_valid),
    .row_entry              (row_entry),
    .row_stamp              (row_stamp),
    .row_take               (row_take),
    .key_busy               (key_busy),
    .access_request         (access_request),
    .access_read            (in_is_read),
    .access_memory          (in_target[1]),
    .access_lane            (in_lane),
    .access_address         (in_address),
    .access_data            (in_data),
    .access_grant           (access_grant),
    .feedback_read_request  (feedback_read_request),
    .feedback_write_request (feedback_write_request),
    .feedback_aged          (feedback_aged),
    .feedback_busy          (feedback_busy),
    .feedback_memory        (feedback_memory),
    .feedback_half          (feedback_half),
    .feedback_address       (feedback_address),
    .feedback_delay         (feedback_delay),
    .feedback_read_grant    (feedback_read_grant),
    .feedback_write_grant   (feedback_write_grant),
    .feedback_word_valid    (feedback_word_valid),
    .word_valid             (word_valid),
    .word_mask              (word_mask),
    .word_stamp             (word_stamp),
    .word                   (word),
    .word_accept            (word_accept),
    .read_valid             (synapse_read_valid),
    .bist_run_q             (bist_run_q),
    .march_start            (march_start),
    .march_done             (march_done[2:1]),
    .march_fail             (march_fail[2:1]),
    .timestep               (timestep),
    .tick_blocked           (tick_blocked[2]),
    .idle                   (expand_idle)
  );

  // Feedback
  dls_feedback u_feedback (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .fb_valid        (fb_valid),
    .fb_synapse      (fb_synapse),
    .fb_later        (fb_later),
    .fb_ready        (fb_ready),
    .feedback_accept (ready && !bist_hold && !bist_pending),
    .feedback_enable (feedback_enable),
    .read_request    (feedback_read_request),
    .write_request   (feedback_write_request),
    .aged            (feedback_aged),
    .busy            (feedback_busy),
    .memory          (feedback_memory),
    .half            (feedback_half),
    .address         (feedback_address),
    .delay           (feedback_delay),
    .read_grant      (feedback_read_grant),
    .write_grant     (feedback_write_grant),
    .word_valid      (feedback_word_valid),
    .word            (word),
    .idle            (feedback_idle),
    .empty           (feedback_empty),
    .quiet           (feedback_quiet)
  );

  // Slots, credits and tick markers
  // A tick waits while a spike or BIST start ahead of it is upstream, and while a lane drains.
  dls_slot_xbar u_slot_xbar (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_mask       (word_mask),
    .word_stamp      (word_stamp),
    .word            (word),
    .word_accept     (word_accept),
    .timestep        (timestep),
    .pending_nonzero (pending_nonzero),
    .tick_blocked    ((|tick_blocked) || (|ring_dr_valid)),
    .tick_hold       (tick_hold),
    .commit          (commit),
    .ev_valid        (ring_ev_valid),
    .ev_data         (ring_ev_data),
    .ev_tick         (ring_ev_tick),
    .ev_credit       (ring_ev_credit),
    .home            (crossbar_home)
  );

  // Timestep
  dls_timestep u_timestep (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .tick            (tick),
    .tick_enable     (ready),
    .commit          (commit),
    .arrival         (arrival),
    .timestep        (timestep),
    .pending         (pending),
    .pending_nonzero (pending_nonzero),
    .tick_lost       (tick_lost)
  );

  // Registers
  // A translated spike whose entry is not valid
  // Its word leaves the key table stage at once, so this is high for one cycle a spike.
  assign invalid_key = row_valid && !row_entry[18];

  dls_config u_config (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .take_register_write (take_register_write),
    .in_address          (in_address[7:0]),
    .in_data             (in_data),
    .ready               (ready),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail),
    .timestep            (timestep),
    .pending             (pending),
    .tick_lost           (tick_lost),
    .bad_opcode          (bad_opcode),
    .invalid_key         (invalid_key),
    .spike_enable        (spike_enable),
    .feedback_enable     (feedback_enable),
    .bist_start          (bist_start),
    .register_data       (register_data)
  );

  // Return link
  assign read_launch = take_register_read || take_key_read || (access_grant && in_is_read);

  dls_link_out u_link_out (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .rtout_valid    (rtout_valid),
    .rtout_data     (rtout_data),
    .rtout_ready    (rtout_ready),
    .read_launch    (read_launch),
    .in_target      (in_target),
    .in_lane        (in_lane),
    .in_address     (in_address),
    .register_valid (take_register_read),
    .register_data  (register_data),
    .key_valid      (key_read_valid),
    .key_word       (row_entry),
    .synapse_valid  (synapse_read_valid),
    .synapse_word   (word),
    .read_free      (read_free)
  );

  // BIST sequence
  dls_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .start         (bist_start),
    .start_stamp   (in_stamp),
    .timestep      (timestep),
    .pipeline_idle (!key_busy && expand_idle && feedback_idle && feedback_empty),
    .crossbar_home (crossbar_home),
    .clear_busy    (clear_busy),
    .march_done    (march_done),
    .march_fail    (march_fail),
    .ring_done     (ring_bist_done),
    .ring_fail     (ring_bist_fail),
    .ready         (ready),
    .hold          (bist_hold),
    .tick_hold     (tick_hold),
    .bist_run      (bist_run_q),
    .march_start   (march_start),
    .ring_start    (ring_start),
    .clear_start   (clear_start),
    .running       (bist_running),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail)
  );

  // Partitions
  // Their scan chains follow one another in order here. The layout flow puts the top's own
  // segment after partition 3, last in each chain, and ends the chains at scan_out.
  dls_ring u_ring_0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ev_valid   (ring_ev_valid[0*LANE_COUNT +: LANE_COUNT]),
    .ev_data    (ring_ev_data[0*BUS_WIDTH +: BUS_WIDTH]),
    .ev_tick    (ring_ev_tick[0]),
    .ev_credit  (ring_ev_credit[0*BANK_COUNT +: BANK_COUNT]),
    .bist_start (ring_start[0]),
    .bist_done  (ring_bist_done[0]),
    .bist_fail  (ring_bist_fail[0*BANK_COUNT +: BANK_COUNT]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (ring_scan_out[0*8 +: 8]),
    .dr_valid   (ring_dr_valid[0]),
    .dr_word    (ring_dr_word[0*WORD_INDEX_WIDTH +: WORD_INDEX_WIDTH]),
    .dr_data    (ring_dr_data[0*DRAIN_DATA_WIDTH +: DRAIN_DATA_WIDTH])
  );

  dls_ring u_ring_1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ev_valid   (ring_ev_valid[1*LANE_COUNT +: LANE_COUNT]),
    .ev_data    (ring_ev_data[1*BUS_WIDTH +: BUS_WIDTH]),
    .ev_tick    (ring_ev_tick[1]),
    .ev_credit  (ring_ev_credit[1*BANK_COUNT +: BANK_COUNT]),
    .bist_start (ring_start[1]),
    .bist_done  (ring_bist_done[1]),
    .bist_fail  (ring_bist_fail[1*BANK_COUNT +: BANK_COUNT]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (ring_scan_out[0*8 +: 8]),
    .scan_out   (ring_scan_out[1*8 +: 8]),
    .dr_valid   (ring_dr_valid[1]),
    .dr_word    (ring_dr_word[1*WORD_INDEX_WIDTH +: WORD_INDEX_WIDTH]),
    .dr_data    (ring_dr_data[1*DRAIN_DATA_WIDTH +: DRAIN_DATA_WIDTH])
  );

  dls_ring u_ring_2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ev_valid   (ring_ev_valid[2*LANE_COUNT +: LANE_COUNT]),
    .ev_data    (ring_ev_data[2*BUS_WIDTH +: BUS_WIDTH]),
    .ev_tick    (ring_ev_tick[2]),
    .ev_credit  (ring_ev_credit[2*BANK_COUNT +: BANK_COUNT]),
    .bist_start (ring_start[2]),
    .bist_done  (ring_bist_done[2]),
    .bist_fail  (ring_bist_fail[2*BANK_COUNT +: BANK_COUNT]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (ring_scan_out[1*8 +: 8]),
    .scan_out   (ring_scan_out[2*8 +: 8]),
    .dr_valid   (ring_dr_valid[2]),
    .dr_word    (ring_dr_word[2*WORD_INDEX_WIDTH +: WORD_INDEX_WIDTH]),
    .dr_data    (ring_dr_data[2*DRAIN_DATA_WIDTH +: DRAIN_DATA_WIDTH])
  );

  dls_ring u_ring_3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ev_valid   (ring_ev_valid[3*LANE_COUNT +: LANE_COUNT]),
    .ev_data    (ring_ev_data[3*BUS_WIDTH +: BUS_WIDTH]),
    .ev_tick    (ring_ev_tick[3]),
    .ev_credit  (ring_ev_credit[3*BANK_COUNT +: BANK_COUNT]),
    .bist_start (ring_start[3]),
    .bist_done  (ring_bist_done[3]),
    .bist_fail  (ring_bist_fail[3*BANK_COUNT +: BANK_COUNT]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (ring_scan_out[2*8 +: 8]),
    .scan_out   (ring_scan_out[3*8 +: 8]),
    .dr_valid   (ring_dr_valid[3]),
    .dr_word    (ring_dr_word[3*WORD_INDEX_WIDTH +: WORD_INDEX_WIDTH]),
    .dr_data    (ring_dr_data[3*DRAIN_DATA_WIDTH +: DRAIN_DATA_WIDTH])
  );

  // Register the drain lanes in the east margin
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      dr_valid_q <= 4'd0;
      dr_word_q <= 16'd0;
    end else begin
      dr_valid_q <= ring_dr_valid;
      dr_word_q <= ring_dr_word;
    end
  end

  // Load each partition's drain data only with its valid
  // A partition changes dr_data only on the edge that raises its dr_valid, so the lanes read the
  // same as when they loaded every cycle.
  for (genvar p = 0; p < RING_COUNT; p++) begin : g_drain
    logic                        drain_clk;
    logic [DRAIN_DATA_WIDTH-1:0] dr_data_q;

    dls_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (ring_dr_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      dr_data_q <= ring_dr_data[p*DRAIN_DATA_WIDTH +: DRAIN_DATA_WIDTH];
    end

    assign dr_data[p*DRAIN_DATA_WIDTH +: DRAIN_DATA_WIDTH] = dr_data_q;
  end

  assign dr_valid = dr_valid_q;
  assign dr_word = dr_word_q;
  assign unused_scan = ring_scan_out[3*8 +: 8];
  assign scan_out = 8'd0;

  // Check the uncontended latency, E0 to E7
  // A spike accepted into an empty pipeline, with every credit home, no tick pending, no BIST,
  // no feedback from E0 to E4 and a valid entry of nonzero length, reaches the event register of
  // its first synapse's partition at E7.
  logic quiet_accept;
  logic entry_live;

  assign quiet_accept = rtin_valid && rtin_ready && (rtin_data[39:36] == 4'h1) && !in_valid
                     && !key_busy && expand_idle && crossbar_home && !pending_nonzero
                     && spike_enable && !bist_hold;
  assign entry_live = row_valid && row_entry[18] && (row_entry[17:8] != 10'd0);

  // verilator lint_off SYNCASYNCNET
  latency_e0_e7: assert property (@(posedge clk) disable iff (!rst_sync_n)
    !($past(quiet_accept, 7) && $past(entry_live, 4) && $past(feedback_quiet, 7) && $past(feedback_quiet, 6)
      && $past(feedback_quiet, 5) && $past(feedback_quiet, 4) && $past(feedback_quiet, 3))
    || ring_ev_valid[{$past(word[24:23], 1), 1'b0}]);
  // verilator lint_on SYNCASYNCNET

endmodule
