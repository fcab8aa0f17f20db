// Key table
module dls_key_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_is_spike,
  input  logic [1:0]  in_lane,
  input  logic [7:0]  in_address,
  input  logic [15:0] in_data,
  input  logic [3:0]  in_stamp,
  input  logic        take_spike,
  input  logic        take_key_write,
  input  logic        take_key_read,
  output logic        key_stage_free,
  output logic        key_write_free,

  output logic        row_valid,
  output logic [31:0] row_entry,
  output logic [3:0]  row_stamp,
  input  logic        row_take,
  output logic        read_valid,
  output logic        key_busy,

  input  logic        clear_start,
  output logic        clear_busy,

  input  logic        bist_run_q,
  input  logic        march_start,
  output logic        march_done,
  output logic        march_fail,

  input  logic [3:0]  timestep,
  output logic        tick_blocked
);

  logic        clear_active_q;
  logic [7:0]  clear_address_q;

  logic        lookup_valid_q;
  logic        lookup_is_read_q;
  logic [3:0]  lookup_stamp_q;
  logic        kt_valid_q;
  logic        kt_is_read_q;
  logic [3:0]  kt_stamp_q;
  logic [31:0] kt_q;
  logic        capture_clk;

  logic        lookup;
  logic        kt_release;
  logic        kt_capture;

  logic        macro_clk;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic [31:0] read_data;

  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [31:0] bist_write_data;
  logic        unused_march_busy;

  // Write every entry invalid after reset and after BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clear_start) begin
      clear_active_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clear_active_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clear_active_q <= 1'b0;
      end
    end
  end

  // Drive the functional port
  // Lanes 2 and 3 of a key table write touch nothing.
  assign lookup = take_spike || take_key_read;
  assign memory_enable = !bist_run_q && (clear_active_q || lookup || (take_key_write && !in_lane[1]));
  assign write_enable = !bist_run_q && (clear_active_q || take_key_write);
  assign read_enable = !bist_run_q && !clear_active_q && lookup;
  assign address = clear_active_q ? clear_address_q : (in_is_spike ? in_data[7:0] : in_address);
  assign write_data = clear_active_q ? 32'd0 : {in_data, in_data};
  assign write_mask = clear_active_q ? {32{1'b1}} : (in_lane[0] ? 32'hFFFF_0000 : 32'h0000_FFFF);

  // Gate the macro branch while idle
  dls_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clear_active_q || in_valid || bist_run_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  dls_sram_1p256x32 u_sram (
    .clk                (macro_clk),
    .memory_enable      (memory_enable),
    .write_enable       (write_enable),
    .read_enable        (read_enable),
    .address            (address),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // Track the lookup in the macro and the entry in kt_q
  // The read word stays on the macro output until kt_q is empty, because no other access
  // reaches the macro while a lookup waits there. kt_q takes it only when it was empty before
  // the edge, so its enable comes from registers and not from the row engine's decision.
  assign kt_release = kt_valid_q && (kt_is_read_q || row_take);
  assign kt_capture = lookup_valid_q && !kt_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      kt_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup || (lookup_valid_q && !kt_capture);
      if (kt_capture) begin
        kt_valid_q <= 1'b1;
      end else if (kt_release) begin
        kt_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      lookup_is_read_q <= take_key_read;
      lookup_stamp_q <= in_stamp;
    end
    if (kt_capture) begin
      kt_is_read_q <= lookup_is_read_q;
      kt_stamp_q <= lookup_stamp_q;
    end
  end

  // Capture the read word, and every cycle of BIST for the march compare
  // The enable gates the clock, not the data, so that read data reaches kt_q through no logic.
  dls_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (kt_capture || bist_run_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    kt_q <= read_data;
  end

  // March engine
  dls_march #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_march_kt (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (march_start),
    .capture_data       (kt_q),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .busy               (unused_march_busy),
    .done               (march_done),
    .fail               (march_fail)
  );

  // Report the stage
  // A new lookup needs one free place of two: the macro output and kt_q.
  assign key_stage_free = !(lookup_valid_q && kt_valid_q) && !clear_active_q;
  assign key_write_free = !lookup_valid_q && !clear_active_q;
  assign row_valid = kt_valid_q && !kt_is_read_q;
  assign row_entry = kt_q;
  assign row_stamp = kt_stamp_q;
  assign read_valid = kt_valid_q && kt_is_read_q;
  assign key_busy = lookup_valid_q || kt_valid_q;
  assign clear_busy = clear_active_q;
  assign tick_blocked = (lookup_valid_q && !lookup_is_read_q && (lookup_stamp_q == timestep))
                     || (kt_valid_q && !kt_is_read_q && (kt_stamp_q == timestep));

  // Keep functional accesses off the macro during BIST
  // verilator lint_off SYNCASYNCNET
  fence_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_run_q || (!lookup && !take_key_write));
  // verilator lint_on SYNCASYNCNET

endmodule
