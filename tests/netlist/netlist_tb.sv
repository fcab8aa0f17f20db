// Netlist testbench: scan shift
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
    .tick        (1'b0),
    .fb_valid    (1'b0),
    .fb_synapse  ('0),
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

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "scan") begin
      run_scan();
    end else begin
      $display("ERROR unknown test %s", test);
    end
    $display("END at cycle %0d", cycle);
    $finish;
  end

endmodule
