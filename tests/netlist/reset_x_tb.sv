// Unknown control outputs after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
`ifdef ACAMAR_DLS_2K
  localparam int SYNAPSE_BITS = 11;
`else
  localparam int SYNAPSE_BITS = 10;
`endif

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rtin_valid = 1'b0;
  logic [39:0]  rtin_data = '0;
  wire          rtin_ready;
  wire          rtout_valid;
  wire  [39:0]  rtout_data;
  logic         tick = 1'b0;
  logic         fb_valid = 1'b0;
  logic [SYNAPSE_BITS-1:0] fb_synapse = '0;
  logic         fb_later = 1'b0;
  wire          fb_ready;
  wire  [3:0]   dr_valid;
  wire  [15:0]  dr_word;
  wire  [511:0] dr_data;
  wire  [7:0]   scan_out;
  real          period_ns = 7.142;
  int           cycle = 0;
  int           cycles = 600;
  int           unknown = 0;
  int           unknown_by_output [string];
  int           checked = 0;
  int           drained = 0;
  int           responses = 0;
  bit           watching = 1'b0;

`ifdef ACAMAR_DLS_2K
  acamar_dls_2k dut (
`else
  acamar_dls dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .rtin_valid  (rtin_valid),
    .rtin_data   (rtin_data),
    .rtin_ready  (rtin_ready),
    .rtout_valid (rtout_valid),
    .rtout_data  (rtout_data),
    .rtout_ready (1'b1),
    .tick        (tick),
    .fb_valid    (fb_valid),
    .fb_synapse  (fb_synapse),
    .fb_later    (fb_later),
    .fb_ready    (fb_ready),
    .dr_valid    (dr_valid),
    .dr_word     (dr_word),
    .dr_data     (dr_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Control outputs, by name
  function automatic bit known(input logic value);
    return !$isunknown(value);
  endfunction

  task automatic check_outputs(input string when);
    string names [$];
    checked++;
    if (!known(rtin_ready)) names.push_back("rtin_ready");
    if (!known(fb_ready)) names.push_back("fb_ready");
    if (!known(rtout_valid)) names.push_back("rtout_valid");
    for (int lane = 0; lane < 4; lane++) begin
      if (!known(dr_valid[lane])) names.push_back($sformatf("dr_valid[%0d]", lane));
    end
    // scan_out is left out: it shows each chain's last flip-flop, often a queue entry without a
    // reset, and carries no control in functional use. It is printed with the reset state below.
    foreach (names[index]) begin
      unknown_by_output[names[index]] = unknown_by_output.exists(names[index]) ? unknown_by_output[names[index]] + 1 : 1;
    end
    if (names.size() > 0) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XCHECK unknown at cycle %0d (%s): %s", cycle, when, string_join(names));
      end
    end
  endtask

  function automatic string string_join(input string names [$]);
    string text = "";
    foreach (names[index]) begin
      text = index == 0 ? names[index] : {text, " ", names[index]};
    end
    return text;
  endfunction

  // Sample after each edge has settled and again before the next one
  always @(posedge clk) begin
    if (watching) begin
      #(period_ns / 4.0);
      check_outputs("after the rising edge");
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      check_outputs("before the rising edge");
      if (dr_valid === 4'hf) begin
        drained++;
      end
      if (rtout_valid === 1'b1) begin
        responses++;
      end
    end
  end

  // Drive at the falling edge; a transfer takes place at the next rising edge if ready is high
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  task automatic send(input logic [39:0] packet);
    rtin_valid = 1'b1;
    rtin_data = packet;
    while (rtin_ready !== 1'b1) begin
      next_cycle();
      if (cycle > cycles) begin
        $display("XCHECK ERROR packet %h not taken by cycle %0d", packet, cycle);
        finish_run();
      end
    end
    next_cycle();
    rtin_valid = 1'b0;
  endtask

  task automatic finish_run();
    $display("XCHECK checked %0d samples over %0d cycles, %0d with an unknown control output", checked, cycle, unknown);
    foreach (unknown_by_output[name]) begin
      $display("XCHECK %s unknown in %0d samples", name, unknown_by_output[name]);
    end
    $display("XCHECK full drain cycles %0d, responses %0d", drained, responses);
    $display("XCHECK unknown data bits at the end: rtout_data %0d, dr_word %0d, dr_data %0d",
             count_unknown(rtout_data), count_unknown(dr_word), count_unknown(dr_data));
    if (unknown == 0 && checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

  function automatic int count_unknown(input logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Reset from the unknown start
    repeat (RESET_CYCLES) next_cycle();
    $display("XCHECK in reset: rtin_ready %b, fb_ready %b, rtout_valid %b, dr_valid %b, scan_out %b, %0d of 512 dr_data bits unknown",
             rtin_ready, fb_ready, rtout_valid, dr_valid, scan_out, count_unknown(dr_data));
    rst_n = 1'b1;
    watching = 1'b1;
    $display("XCHECK reset released at cycle %0d", cycle);

    // Wait for the clear after reset
    while (rtin_ready !== 1'b1) begin
      next_cycle();
      if (cycle > 400) begin
        $display("XCHECK ERROR rtin_ready not high by cycle %0d", cycle);
        finish_run();
      end
    end
    $display("XCHECK ready at cycle %0d", cycle);

    // Row of four synapses at word 0x10 of both synapse memories, delay 3
    for (int lane = 0; lane < 4; lane++) begin
      send({4'h2, 2'd1, lane[1:0], 8'h10, 8'h00, lane[0] ? 16'h0605 : 16'h0040});
      send({4'h2, 2'd2, lane[1:0], 8'h10, 8'h00, lane[0] ? 16'h0607 : 16'h0020});
    end
    send(40'h202A000410);
    send(40'h212A000004);

    // Spike, read-back, feedback and ticks
    send(40'h100000002A);
    send(40'h3C01000000);
    fb_valid = 1'b1;
    fb_synapse = SYNAPSE_BITS'(64);
    fb_later = 1'b1;
    while (fb_ready !== 1'b1) begin
      next_cycle();
    end
    next_cycle();
    fb_valid = 1'b0;
    for (int count = 0; count < 5; count++) begin
      tick = 1'b1;
      next_cycle();
      tick = 1'b0;
      repeat (24) next_cycle();
    end
    $display("XCHECK traffic sent by cycle %0d", cycle);

    while (cycle < cycles) begin
      next_cycle();
    end
    finish_run();
  end

endmodule
