// Netlist testbench: scan shift and memory BIST
`timescale 1ns/1ps

module netlist_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  real         period_ns = 7.142;
  longint      cycle = 0;
  string       test = "scan";

`ifdef PARTITION
  dls_ring dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_valid   (2'b00),
    .ev_data    (54'd0),
    .ev_tick    (1'b0),
    .ev_credit  (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .dr_valid   (),
    .dr_word    (),
    .dr_data    ()
  );
`else
  logic        rtin_valid = 1'b0;
  logic [39:0] rtin_data = '0;
  wire         rtin_ready;
  wire         rtout_valid;
  wire  [39:0] rtout_data;
  wire         fb_ready;
  wire  [3:0]  dr_valid;
  wire  [15:0] dr_word;
  wire  [511:0] dr_data;

  acamar_dls dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rtin_valid  (rtin_valid),
    .rtin_data   (rtin_data),
    .rtin_ready  (rtin_ready),
    .rtout_valid (rtout_valid),
    .rtout_data  (rtout_data),
    .rtout_ready (1'b1),
    .tick        (1'b0),
    .fb_valid    (1'b0),
    .fb_synapse  (10'd0),
    .fb_later    (1'b0),
    .fb_ready    (fb_ready),
    .dr_valid    (dr_valid),
    .dr_word     (dr_word),
    .dr_data     (dr_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Step to the next falling edge, where the testbench drives and samples
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  // Scan shift
  // Each input bit is applied while the clock is high, after the edge, so that a lockup latch at
  // a chain's entry passes it before it closes. scan_out is sampled at the falling edge.
  logic [7:0] pattern [MAX_CYCLES];

  task automatic run_scan();
    string pattern_file;
    string observed_file;
    int    cycles;
    int    handle;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +pattern, +observed or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles is more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    handle = $fopen(observed_file, "w");
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    $display("SCAN shifting %0d cycles at %.3f ns", cycles, period_ns);
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      #(period_ns / 10.0);
      scan_in = pattern[index];
      @(negedge clk);
      $fwrite(handle, "%h\n", scan_out);
      if (index % 500 == 499) begin
        $display("SCAN %0d cycles shifted", index + 1);
      end
    end
    $fclose(handle);
    $display("SCAN done");
  endtask

`ifndef PARTITION
  // Router link: packets are driven at the falling edge and transfer at the next rising edge
  task automatic send(input logic [39:0] packet, output longint accepted);
    rtin_valid = 1'b1;
    rtin_data = packet;
    while (!rtin_ready) begin
      next_cycle();
    end
    accepted = cycle;
    next_cycle();
    rtin_valid = 1'b0;
  endtask

  task automatic receive(output logic [39:0] packet);
    int waited = 0;
    while (!rtout_valid) begin
      next_cycle();
      waited++;
      if (waited > 1000) begin
        $display("BIST ERROR no response after 1000 cycles");
        $finish;
      end
    end
    packet = rtout_data;
    next_cycle();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] data, output longint accepted);
    logic [39:0] request;
    logic [39:0] response;
    request = {4'h3, 2'd3, 2'd0, address, 24'd0};
    send(request, accepted);
    receive(response);
    if (response[39:16] != request[39:16]) begin
      $display("BIST ERROR read of register %0h answered with %h", address, response);
    end
    data = response[15:0];
  endtask

  // Memory BIST through the router link
  task automatic run_bist();
    longint limit = 40000;
    longint start;
    longint accepted;
    longint previous;
    logic [15:0] status;
    logic [15:0] fail_lo;
    logic [15:0] fail_hi;
    void'($value$plusargs("limit=%d", limit));
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
    while (!rtin_ready) begin
      next_cycle();
      if (cycle > 2000) begin
        $display("BIST ERROR rtin_ready still low %0d cycles after reset", cycle);
        $finish;
      end
    end
    $display("BIST ready after %0d cycles", cycle);

    // Start write, enables kept
    send({4'h2, 2'd3, 2'd0, 8'h00, 8'h00, 16'h0103}, start);
    $display("BIST start write accepted at cycle %0d", start);

    // Poll STATUS until bist_done
    previous = start;
    do begin
      read_register(8'h01, status, accepted);
      if (!status[2]) begin
        previous = accepted;
      end
      if (accepted - start > limit) begin
        $display("BIST ERROR no bist_done %0d cycles after the start", accepted - start);
        $finish;
      end
    end while (!status[2]);
    $display("BIST done seen by the read accepted at cycle %0d, not by the one at %0d", accepted, previous);
    $display("bist_cycles %0d", accepted - start);
    $display("BIST status %h", status);

    // Fail bits
    read_register(8'h02, fail_lo, accepted);
    read_register(8'h03, fail_hi, accepted);
    $display("BIST fail_lo %h", fail_lo);
    $display("BIST fail_hi %h", fail_hi);
  endtask
`endif

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "scan") begin
      run_scan();
`ifndef PARTITION
    end else if (test == "bist") begin
      run_bist();
`endif
    end else begin
      $display("ERROR unknown test %s", test);
    end
    $display("END at cycle %0d", cycle);
    $finish;
  end

endmodule
