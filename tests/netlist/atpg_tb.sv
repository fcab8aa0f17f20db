// Scan pattern application on the flat netlist
`timescale 1ns/1ps

module atpg_tb;

  localparam int INPUTS = `ATPG_INPUTS;
  localparam int OUTPUTS = `ATPG_OUTPUTS;
  localparam int CELLS = `ATPG_CELLS;

  // Record codes of the vector file
  localparam int END = 0;
  localparam int PATTERN = 1;
  localparam int LOAD = 2;
  localparam int VECTOR = 3;
  localparam int READ = 4;

  logic               clk = 1'b0;
  logic [INPUTS-1:0]  pi;
  wire  [OUTPUTS-1:0] po;
  logic [CELLS-1:0]   load_bits;
  logic               parallel_load = 1'b0;
  logic [CELLS-1:0]   cell_state;
  int                 fault_select = 0;

  real    period_ns = 20.0;
  real    rise_ns = 0.0;
  real    fall_ns = 10.0;
  real    apply_ns = 2.0;
  real    strobe_ns = 16.0;
  real    settle_ns = 1.0;
  int     report_limit = 40;
  bit     stop_first = 1'b0;
  string  vectors_file;

  longint record = 0;
  longint pattern = -1;
  longint mismatched_records = 0;
  longint mismatched_bits = 0;
  longint mismatched_scan_bits = 0;
  logic [OUTPUTS-1:0] scan_outputs = '0;
  int     reported = 0;

  atpg_dut dut (
    .clk        (clk),
    .pi         (pi),
    .po         (po)
  );

  // Report the bits of one failing comparison
  function automatic void report_bit(input string kind, input int index, input logic value, input logic got);
    mismatched_bits++;
    if (kind == "output" && scan_outputs[index]) mismatched_scan_bits++;
    if (reported < report_limit) begin
      $display("ATPG MISMATCH record %0d pattern %0d %s %0d expected %b got %b", record, pattern, kind, index,
               value, got);
      reported++;
    end
  endfunction

  task automatic report_outputs(input logic [OUTPUTS-1:0] got, input logic [OUTPUTS-1:0] mask,
                                input logic [OUTPUTS-1:0] value);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (mask[index] && got[index] !== value[index]) report_bit("output", index, value[index], got[index]);
    end
  endtask

  task automatic report_cells(input logic [CELLS-1:0] got, input logic [CELLS-1:0] mask,
                              input logic [CELLS-1:0] value);
    for (int index = 0; index < CELLS; index++) begin
      if (mask[index] && got[index] !== value[index]) report_bit("cell", index, value[index], got[index]);
    end
  endtask

  // One tester cycle: clock, inputs and strobe at the waveform's times
  task automatic tester_cycle(input int clock, input logic [INPUTS-1:0] inputs,
                              input logic [OUTPUTS-1:0] mask, input logic [OUTPUTS-1:0] value,
                              input bit release_load, output bit failed);
    realtime start = $realtime;
    failed = 1'b0;
    fork
      begin
        if (clock == 2) begin
          #(rise_ns) clk = 1'b1;
          #(fall_ns - rise_ns) clk = 1'b0;
        end else begin
          clk = clock[0];
        end
      end
      begin
        #(apply_ns);
        if (release_load) parallel_load = 1'b0;
        pi = inputs;
      end
      begin
        #(strobe_ns);
        if (((po ^ value) & mask) !== '0) begin
          failed = 1'b1;
          report_outputs(po, mask, value);
        end
      end
    join
    #(period_ns - ($realtime - start));
  endtask

  // Apply one vector file; return 1 at the first failing record when stop_first is set
  task automatic apply_file(output bit failed_any);
    int                 handle;
    int                 code;
    int                 clock;
    logic [INPUTS-1:0]  inputs;
    logic [OUTPUTS-1:0] mask;
    logic [OUTPUTS-1:0] value;
    logic [CELLS-1:0]   cell_mask;
    logic [CELLS-1:0]   cell_value;
    bit                 failed;
    bit                 loaded;
    failed_any = 1'b0;
    record = 0;
    pattern = -1;
    loaded = 1'b0;
    handle = $fopen(vectors_file, "r");
    if (handle == 0) begin
      $display("ATPG ERROR cannot open %s", vectors_file);
      $finish;
    end
    forever begin
      if ($fscanf(handle, "%d", code) != 1) begin
        $display("ATPG ERROR vector file ends without its end record");
        $finish;
      end
      if (code == END) break;
      record++;
      failed = 1'b0;
      case (code)
        PATTERN: begin
          if ($fscanf(handle, "%d", pattern) != 1) $display("ATPG ERROR bad pattern record %0d", record);
        end
        LOAD: begin
          if ($fscanf(handle, "%h %h", inputs, load_bits) != 2) begin
            $display("ATPG ERROR bad load record %0d", record);
            $finish;
          end
          pi = inputs;
          parallel_load = 1'b1;
          #(settle_ns);
          loaded = 1'b1;
        end
        VECTOR: begin
          if ($fscanf(handle, "%d %h %h %h", clock, inputs, mask, value) != 4) begin
            $display("ATPG ERROR bad vector record %0d", record);
            $finish;
          end
          tester_cycle(clock, inputs, mask, value, loaded, failed);
          loaded = 1'b0;
        end
        READ: begin
          if ($fscanf(handle, "%h %h", cell_mask, cell_value) != 2) begin
            $display("ATPG ERROR bad read record %0d", record);
            $finish;
          end
          if (loaded) begin
            parallel_load = 1'b0;
            loaded = 1'b0;
          end
          // The first edge of the next load_unload, with the inputs left as they are; read at its strobe
          tester_cycle(2, pi, '0, '0, 1'b0, failed);
          dut.read_cells(cell_state);
          if (((cell_state ^ cell_value) & cell_mask) !== '0) begin
            failed = 1'b1;
            report_cells(cell_state, cell_mask, cell_value);
          end
        end
        default: begin
          $display("ATPG ERROR unknown record code %0d", code);
          $finish;
        end
      endcase
      if (failed) begin
        mismatched_records++;
        failed_any = 1'b1;
        if (stop_first) break;
      end
      if (record % 20000 == 0) $display("ATPG %0d records applied", record);
    end
    $fclose(handle);
  endtask

  initial begin
    string faults_file;
    int    faults;
    int    fault;
    bit    failed;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rise_ns=%f", rise_ns));
    void'($value$plusargs("fall_ns=%f", fall_ns));
    void'($value$plusargs("apply_ns=%f", apply_ns));
    void'($value$plusargs("strobe_ns=%f", strobe_ns));
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("scan_outputs=%h", scan_outputs));
    stop_first = $test$plusargs("stop_first");
    if (!$value$plusargs("vectors=%s", vectors_file)) begin
      $display("ATPG ERROR missing +vectors");
      $finish;
    end
    $display("ATPG cycle %.3f ns: clock rise %.3f fall %.3f, inputs at %.3f, strobe at %.3f",
             period_ns, rise_ns, fall_ns, apply_ns, strobe_ns);

    // Clean run, or one run for each fault of the list
    if (!$value$plusargs("faults=%s", faults_file)) begin
      apply_file(failed);
      $display("ATPG RUN records %0d mismatched records %0d mismatched bits %0d scan output bits %0d", record,
               mismatched_records, mismatched_bits, mismatched_scan_bits);
    end else begin
      faults = $fopen(faults_file, "r");
      if (faults == 0) begin
        $display("ATPG ERROR cannot open %s", faults_file);
        $finish;
      end
      while ($fscanf(faults, "%d", fault) == 1) begin
        fault_select = fault;
        mismatched_records = 0;
        mismatched_bits = 0;
        mismatched_scan_bits = 0;
        reported = 0;
        apply_file(failed);
        $display("ATPG FAULT %0d %s record %0d pattern %0d", fault, failed ? "FAILS" : "PASSES", record, pattern);
      end
      $fclose(faults);
    end
    $display("ATPG END");
    $finish;
  end

endmodule
