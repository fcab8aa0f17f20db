// Partition BIST sequencer
module ring_bist
  import dls_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     bist_start,
  input  logic [BANK_COUNT*BANK_DATA_WIDTH-1:0]    capture_data,
  input  logic [BANK_COUNT-1:0]                    clear_busy,
  output logic                                     bist_run,
  output logic                                     clear_start,
  output logic [BANK_COUNT-1:0]                    bank_bist_enable,
  output logic [BANK_COUNT-1:0]                    bank_bist_memory_enable,
  output logic [BANK_COUNT-1:0]                    bank_bist_write_enable,
  output logic [BANK_COUNT-1:0]                    bank_bist_read_enable,
  output logic [BANK_COUNT*SRAM_ADDRESS_WIDTH-1:0] bank_bist_address,
  output logic [BANK_COUNT*BANK_DATA_WIDTH-1:0]    bank_bist_write_data,
  output logic                                     bist_done,
  output logic [BANK_COUNT-1:0]                    bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    CLEAR
  } step_t;

  step_t                 step_q;
  logic                  bist_run_q;
  logic                  march_start_q;
  logic                  clear_start_q;
  logic                  done_q;
  logic [BANK_COUNT-1:0] fail_q;
  logic [BANK_COUNT-1:0] march_busy;
  logic [BANK_COUNT-1:0] march_done;
  logic [BANK_COUNT-1:0] march_fail;

  // Sequence march, clear and result
  // The engines' done flags still show the previous run in the cycle of their start pulse,
  // so they are read only after it. The run flag drops before the clear, because the clear
  // writes through the functional ports that the flag fences.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= IDLE;
      bist_run_q <= 1'b0;
      march_start_q <= 1'b0;
      clear_start_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      march_start_q <= 1'b0;
      clear_start_q <= 1'b0;
      case (step_q)
        IDLE: begin
          if (bist_start) begin
            step_q <= MARCH;
            bist_run_q <= 1'b1;
            march_start_q <= 1'b1;
            done_q <= 1'b0;
            fail_q <= '0;
          end
        end
        MARCH: begin
          if (!march_start_q && march_busy == '0 && (&march_done)) begin
            step_q <= CLEAR;
            bist_run_q <= 1'b0;
            clear_start_q <= 1'b1;
          end
        end
        default: begin
          if (!clear_start_q && clear_busy == '0) begin
            step_q <= IDLE;
            done_q <= 1'b1;
            fail_q <= march_fail;
          end
        end
      endcase
    end
  end

  // Run one engine per bank
  dls_march #(
    .WIDTH    (BANK_DATA_WIDTH),
    .TWO_PORT (1'b1)
  ) u_march_0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start_q),
    .capture_data       (capture_data[0*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .bist_enable        (bank_bist_enable[0]),
    .bist_memory_enable (bank_bist_memory_enable[0]),
    .bist_write_enable  (bank_bist_write_enable[0]),
    .bist_read_enable   (bank_bist_read_enable[0]),
    .bist_address       (bank_bist_address[0*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[0*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .busy               (march_busy[0]),
    .done               (march_done[0]),
    .fail               (march_fail[0])
  );

  dls_march #(
    .WIDTH    (BANK_DATA_WIDTH),
    .TWO_PORT (1'b1)
  ) u_march_1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start_q),
    .capture_data       (capture_data[1*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .bist_enable        (bank_bist_enable[1]),
    .bist_memory_enable (bank_bist_memory_enable[1]),
    .bist_write_enable  (bank_bist_write_enable[1]),
    .bist_read_enable   (bank_bist_read_enable[1]),
    .bist_address       (bank_bist_address[1*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[1*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .busy               (march_busy[1]),
    .done               (march_done[1]),
    .fail               (march_fail[1])
  );

  dls_march #(
    .WIDTH    (BANK_DATA_WIDTH),
    .TWO_PORT (1'b1)
  ) u_march_2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start_q),
    .capture_data       (capture_data[2*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .bist_enable        (bank_bist_enable[2]),
    .bist_memory_enable (bank_bist_memory_enable[2]),
    .bist_write_enable  (bank_bist_write_enable[2]),
    .bist_read_enable   (bank_bist_read_enable[2]),
    .bist_address       (bank_bist_address[2*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[2*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .busy               (march_busy[2]),
    .done               (march_done[2]),
    .fail               (march_fail[2])
  );

  dls_march #(
    .WIDTH    (BANK_DATA_WIDTH),
    .TWO_PORT (1'b1)
  ) u_march_3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start_q),
    .capture_data       (capture_data[3*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .bist_enable        (bank_bist_enable[3]),
    .bist_memory_enable (bank_bist_memory_enable[3]),
    .bist_write_enable  (bank_bist_write_enable[3]),
    .bist_read_enable   (bank_bist_read_enable[3]),
    .bist_address       (bank_bist_address[3*SRAM_ADDRESS_WIDTH +: SRAM_ADDRESS_WIDTH]),
    .bist_write_data    (bank_bist_write_data[3*BANK_DATA_WIDTH +: BANK_DATA_WIDTH]),
    .busy               (march_busy[3]),
    .done               (march_done[3]),
    .fail               (march_fail[3])
  );

  assign bist_run = bist_run_q;
  assign clear_start = clear_start_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

  // Check that a start finds the banks clear
  // verilator lint_off SYNCASYNCNET
  start_after_clear: assert property (@(posedge clk) disable iff (!rst_n) !bist_start || step_q != IDLE || clear_busy == '0);
  // verilator lint_on SYNCASYNCNET

endmodule
