// Slot crossbar, bank credits and tick markers
module dls_slot_xbar
  import dls_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                word_valid,
  input  logic [3:0]                          word_mask,
  input  logic [SLOT_WIDTH-1:0]               word_stamp,
  input  logic [127:0]                        word,
  output logic                                word_accept,

  input  logic [SLOT_WIDTH-1:0]               timestep,
  input  logic                                pending_nonzero,
  input  logic                                tick_blocked,
  input  logic                                tick_hold,
  output logic                                commit,

  output logic [4*LANE_COUNT-1:0]             ev_valid,
  output logic [4*LANE_COUNT*EVENT_WIDTH-1:0] ev_data,
  output logic [3:0]                          ev_tick,
  input  logic [4*BANK_COUNT-1:0]             ev_credit,

  output logic                                home
);

  localparam int PARTITION_COUNT = 4;
  localparam int SYNAPSE_COUNT = 4;
  localparam int BUFFER_DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(EVENT_QUEUE_DEPTH);

  typedef logic [EVENT_WIDTH-1:0] event_t;

  // Synapses of the word as events
  event_t     incoming_event [SYNAPSE_COUNT];
  logic [1:0] incoming_partition [SYNAPSE_COUNT];
  logic [1:0] incoming_rank [SYNAPSE_COUNT];
  logic [SYNAPSE_COUNT-1:0] incoming_match [PARTITION_COUNT];
  logic [SYNAPSE_COUNT:1] incoming_at_least [PARTITION_COUNT];
  logic [PARTITION_COUNT-1:0] fits;
  logic [SYNAPSE_COUNT-1:0] unused_synapse_bits;

  // Tick round
  logic       round;
  logic [PARTITION_COUNT-1:0] marker_send;
  logic [PARTITION_COUNT-1:0] marker_done_q;
  logic [PARTITION_COUNT-1:0] partition_idle;
  logic [PARTITION_COUNT-1:0] partition_home;

  // Cut the word into four events
  // The slot uses the word's stamp, which equals the timestep whenever the word is accepted.
  always_comb begin
    for (int i = 0; i < SYNAPSE_COUNT; i++) begin
      incoming_event[i] = {word[32*i+16 +: NEURON_WIDTH], word_stamp + word[32*i+25 +: SLOT_WIDTH],
                           word[32*i +: WEIGHT_WIDTH]};
      incoming_partition[i] = word[32*i+23 +: 2];
      unused_synapse_bits[i] = ^word[32*i+29 +: 3];
    end
  end

  // Rank each event among the word's events to its partition
  always_comb begin
    for (int i = 0; i < SYNAPSE_COUNT; i++) begin
      incoming_rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        if (word_mask[j] && (incoming_partition[j] == incoming_partition[i])) begin
          incoming_rank[i] = incoming_rank[i] + 2'd1;
        end
      end
    end
  end

  // Count the word's events to each partition as thresholds
  always_comb begin
    for (int p = 0; p < PARTITION_COUNT; p++) begin
      for (int i = 0; i < SYNAPSE_COUNT; i++) begin
        incoming_match[p][i] = word_mask[i] && (incoming_partition[i] == 2'(p));
      end
      incoming_at_least[p][1] = |incoming_match[p];
      incoming_at_least[p][2] = (incoming_match[p][0] && (|incoming_match[p][3:1]))
                             || (incoming_match[p][1] && (|incoming_match[p][3:2]))
                             || (incoming_match[p][2] && incoming_match[p][3]);
      incoming_at_least[p][3] = (incoming_match[p][0] && incoming_match[p][1] && (|incoming_match[p][3:2]))
                             || ((incoming_match[p][0] || incoming_match[p][1])
                                 && incoming_match[p][2] && incoming_match[p][3]);
      incoming_at_least[p][4] = &incoming_match[p];
    end
  end

  // Accept the whole word when every partition buffer has room for its events
  // The room is counted before this cycle's sends, so the decision uses registers and the word
  // alone, and the synapse memory port behind it stays short.
  assign word_accept = word_valid && (word_stamp == timestep) && (&fits);

  // Start a tick once no spike ahead of it is left upstream
  assign round = pending_nonzero && !tick_blocked && !tick_hold;
  assign commit = round && (&(marker_done_q | marker_send));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_done_q <= '0;
    end else if (commit) begin
      marker_done_q <= '0;
    end else begin
      marker_done_q <= marker_done_q | marker_send;
    end
  end

  // One buffer, credit set and output register per partition
  for (genvar p = 0; p < PARTITION_COUNT; p++) begin : g_partition
    event_t [BUFFER_DEPTH-1:0] buffer_value;
    logic [1:0]              head_q;
    logic [1:0]              tail_q;
    logic [BUFFER_DEPTH:1]   level_q;
    logic [CREDIT_WIDTH-1:0] credit_q [BANK_COUNT];
    logic [LANE_COUNT-1:0]   valid_q;
    event_t                  lane_q [LANE_COUNT];
    logic                    tick_q;

    logic [BUFFER_DEPTH:1]   room;
    logic                    some;
    logic                    several;
    logic                    single;
    logic [BUFFER_DEPTH+2:0] level_held;
    logic [BUFFER_DEPTH+2:0] level_with;
    logic [BUFFER_DEPTH:1]   level_next;
    logic [1:0]              arriving;
    logic [SYNAPSE_COUNT-1:0] write;
    logic [1:0]              place [SYNAPSE_COUNT];
    event_t                  first_arrival;
    event_t                  second_arrival;
    event_t                  candidate [LANE_COUNT];
    logic [1:0]              candidate_bank [LANE_COUNT];
    logic                    credit_first;
    logic                    credit_second;
    logic [LANE_COUNT-1:0]   send_held;
    logic [LANE_COUNT-1:0]   send_with;
    logic [LANE_COUNT-1:0]   send;
    logic [1:0]              in_flight [BANK_COUNT];
    logic [CREDIT_WIDTH-1:0] credit [BANK_COUNT];
    logic [BANK_COUNT-1:0]   has_one;
    logic [BANK_COUNT-1:0]   has_two;

    // Decode the fill level
    // level_q[k] is set while k or more events are buffered.
    assign some = level_q[1];
    assign several = level_q[2];
    assign single = level_q[1] && !level_q[2];

    always_comb begin
      for (int k = 1; k <= BUFFER_DEPTH; k++) begin
        room[k] = !level_q[BUFFER_DEPTH + 1 - k];
      end
    end

    // Check the room for the word's events to this partition
    assign fits[p] = &(~incoming_at_least[p] | room);
    assign arriving = 2'(incoming_at_least[p][1]) + 2'(incoming_at_least[p][2])
                    + 2'(incoming_at_least[p][3]) + 2'(incoming_at_least[p][4]);

    // Pick the word's first two events to this partition
    always_comb begin
      first_arrival = '0;
      second_arrival = '0;
      for (int i = 0; i < SYNAPSE_COUNT; i++) begin
        if (incoming_match[p][i] && (incoming_rank[i] == 2'd0)) begin
          first_arrival = incoming_event[i];
        end
        if (incoming_match[p][i] && (incoming_rank[i] == 2'd1)) begin
          second_arrival = incoming_event[i];
        end
      end
    end

    // Offer the two oldest events, buffered ones first
    assign candidate[0] = some ? buffer_value[head_q] : first_arrival;
    assign candidate[1] = several ? buffer_value[head_q + 2'd1] : (single ? first_arrival : second_arrival);
    assign candidate_bank[0] = candidate[0][EVENT_WIDTH-1 -: 2];
    assign candidate_bank[1] = candidate[1][EVENT_WIDTH-1 -: 2];

    // Send each against a credit of its bank, in order
    assign credit_first = has_one[candidate_bank[0]];
    assign credit_second = (candidate_bank[1] == candidate_bank[0]) ? has_two[candidate_bank[1]]
                                                                    : has_one[candidate_bank[1]];

    // Decide the sends without the word and with it
    // The accept of the word arrives late, so both outcomes are formed beside it and the accept
    // only picks one of them.
    assign send_held[0] = some && credit_first;
    assign send_held[1] = send_held[0] && several && credit_second;
    assign send_with[0] = (some || incoming_at_least[p][1]) && credit_first;
    assign send_with[1] = send_with[0] && credit_second
                       && (several || (single && incoming_at_least[p][1]) || incoming_at_least[p][2]);
    assign send = word_accept ? send_with : send_held;

    // Send the marker after every buffered event, against one credit of every bank
    assign marker_send[p] = round && !marker_done_q[p] && !some && (&has_one);

    // Report an empty buffer and every credit home
    assign partition_idle[p] = !some;
    assign partition_home[p] = (credit[0] == CREDIT_FULL) && (credit[1] == CREDIT_FULL)
                            && (credit[2] == CREDIT_FULL) && (credit[3] == CREDIT_FULL);

    // Append the word's events behind the tail
    // Each event is written whenever its place is free, even when the word is not accepted or the
    // event leaves at once. Places behind the tail hold nothing, so the write needs no accept.
    always_comb begin
      for (int i = 0; i < SYNAPSE_COUNT; i++) begin
        place[i] = tail_q + incoming_rank[i];
        write[i] = incoming_match[p][i] && room[32'(incoming_rank[i]) + 1];
      end
    end

    // Clock each buffer place only on the edge that writes it
    // Ranks differ between the word's events to one partition, so at most one event takes a place.
    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_place
      logic   slot_write;
      event_t slot_event;
      logic   slot_clk;
      event_t buffer_q;

      always_comb begin
        slot_write = 1'b0;
        slot_event = incoming_event[0];
        for (int i = 0; i < SYNAPSE_COUNT; i++) begin
          if (write[i] && (place[i] == 2'(e))) begin
            slot_write = 1'b1;
            slot_event = incoming_event[i];
          end
        end
      end

      dls_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (slot_write),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        buffer_q <= slot_event;
      end

      assign buffer_value[e] = buffer_q;
    end

    // Move the tail past the accepted events and the head past the sent ones
    // The fill level is a thermometer code. The level with the word's events is formed without
    // the sends, and the sends, which come late, only shift it down by one or two places.
    always_comb begin
      level_held = '0;
      level_with = '0;
      level_held[0] = 1'b1;
      level_with[0] = 1'b1;
      for (int k = 1; k <= BUFFER_DEPTH; k++) begin
        level_held[k] = level_q[k];
        level_with[k] = level_q[k] || incoming_at_least[p][k];
        for (int j = 1; j < k; j++) begin
          level_with[k] = level_with[k] || (level_q[j] && incoming_at_least[p][k-j]);
        end
      end
      for (int k = 1; k <= BUFFER_DEPTH; k++) begin
        if (word_accept) begin
          level_next[k] = send_with[1] ? level_with[k+2] : (send_with[0] ? level_with[k+1] : level_with[k]);
        end else begin
          level_next[k] = send_held[1] ? level_held[k+2] : (send_held[0] ? level_held[k+1] : level_held[k]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= 2'd0;
        tail_q <= 2'd0;
        level_q <= '0;
      end else begin
        head_q <= head_q + {send[1], send[0] && !send[1]};
        if (word_accept) begin
          tail_q <= tail_q + arriving;
        end
        level_q <= level_next;
      end
    end

    // Count the credits of each bank
    // The top starts with none, and each bank returns its first credits after its clear. The
    // counter takes the sends of a cycle one edge late, from the output register, so that the
    // sends do not reach it. The credits left for this cycle are the count less those sends.
    always_comb begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        in_flight[b] = {1'b0, valid_q[0] && (lane_q[0][EVENT_WIDTH-1 -: 2] == 2'(b))}
                     + {1'b0, valid_q[1] && (lane_q[1][EVENT_WIDTH-1 -: 2] == 2'(b))}
                     + {1'b0, tick_q};
        credit[b] = credit_q[b] - CREDIT_WIDTH'(in_flight[b]);
        has_one[b] = credit[b] != '0;
        has_two[b] = credit[b] >= CREDIT_WIDTH'(2);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int b = 0; b < BANK_COUNT; b++) begin
          credit_q[b] <= '0;
        end
      end else begin
        for (int b = 0; b < BANK_COUNT; b++) begin
          credit_q[b] <= credit[b] + CREDIT_WIDTH'(ev_credit[BANK_COUNT*p + b]);
        end
      end
    end

    // Output register, the partition's event bus
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        tick_q <= 1'b0;
      end else begin
        valid_q <= send;
        tick_q <= marker_send[p];
      end
    end

    always_ff @(posedge clk) begin
      if (send_with[0]) begin
        lane_q[0] <= candidate[0];
      end
      if (send_with[1]) begin
        lane_q[1] <= candidate[1];
      end
    end

    assign ev_valid[LANE_COUNT*p +: LANE_COUNT] = valid_q;
    assign ev_data[LANE_COUNT*EVENT_WIDTH*p +: LANE_COUNT*EVENT_WIDTH] = {lane_q[1], lane_q[0]};
    assign ev_tick[p] = tick_q;

    // Keep the buffer and the credits in range
    // verilator lint_off SYNCASYNCNET
    level_is_thermometer: assert property (@(posedge clk) disable iff (!rst_n)
      (level_q[2] <= level_q[1]) && (level_q[3] <= level_q[2]) && (level_q[4] <= level_q[3]));
    level_matches_pointers: assert property (@(posedge clk) disable iff (!rst_n)
      (2'(tail_q - head_q) == 2'({1'b0, level_q[1]} + {1'b0, level_q[2]}
                                 + {1'b0, level_q[3]} + {1'b0, level_q[4]})));
    credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      (credit_q[0] <= CREDIT_FULL) && (credit_q[1] <= CREDIT_FULL)
      && (credit_q[2] <= CREDIT_FULL) && (credit_q[3] <= CREDIT_FULL)
      && (credit_q[0] >= CREDIT_WIDTH'(in_flight[0])) && (credit_q[1] >= CREDIT_WIDTH'(in_flight[1]))
      && (credit_q[2] >= CREDIT_WIDTH'(in_flight[2])) && (credit_q[3] >= CREDIT_WIDTH'(in_flight[3])));
    marker_alone: assert property (@(posedge clk) disable iff (!rst_n) !(tick_q && (valid_q != '0)));
    // verilator lint_on SYNCASYNCNET
  end

  // Report every credit home and nothing buffered
  assign home = (marker_done_q == '0) && (&partition_idle) && (&partition_home);

  // Keep words and markers apart
  // verilator lint_off SYNCASYNCNET
  word_or_tick: assert property (@(posedge clk) disable iff (!rst_n) !(word_accept && round));
  // verilator lint_on SYNCASYNCNET

endmodule
