// Router input link
module dls_link_in
  import dls_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rtin_valid,
  input  logic [39:0] rtin_data,
  output logic        rtin_ready,

  input  logic        link_enable,
  input  logic [3:0]  arrival,
  input  logic [3:0]  timestep,
  input  logic        spike_enable,
  input  logic        memory_hold,

  input  logic        key_stage_free,
  input  logic        key_write_free,
  input  logic        access_grant,
  input  logic        read_free,
  input  logic        response_waiting,

  output logic        in_valid,
  output logic [1:0]  in_target,
  output logic [1:0]  in_lane,
  output logic [SYNAPSE_ADDRESS_WIDTH-1:0] in_address,
  output logic [15:0] in_data,
  output logic [3:0]  in_stamp,
  output logic        in_is_spike,
  output logic        in_is_read,

  output logic        take_spike,
  output logic        take_key_write,
  output logic        take_key_read,
  output logic        take_register_write,
  output logic        take_register_read,
  output logic        access_request,
  output logic        bad_opcode,
  output logic        tick_blocked,
  output logic        bist_pending
);

  localparam logic [3:0] OPCODE_NOP = 4'h0;
  localparam logic [3:0] OPCODE_SPIKE = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;
  localparam logic [3:0] OPCODE_READ = 4'h3;

  logic        in_valid_q;
  logic [3:0]  in_opcode_q;
  logic [1:0]  in_target_q;
  logic [1:0]  in_lane_q;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] in_address_q;
  logic [15:0] in_data_q;
  logic [3:0]  in_stamp_q;

  logic        skid_valid_q;
  logic [3:0]  skid_opcode_q;
  logic [1:0]  skid_target_q;
  logic [1:0]  skid_lane_q;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] skid_address_q;
  logic [15:0] skid_data_q;
  logic [3:0]  skid_stamp_q;

  logic        ready_q;
  logic        accept;
  logic        in_take;
  logic        in_free;
  logic        skid_valid_next;

  logic        is_nop;
  logic        is_spike;
  logic        is_write;
  logic        is_read;
  logic        is_undefined;
  logic        is_key;
  logic        is_synapse;
  logic        is_register;
  logic        present;
  logic        held;
  logic        drop;
  logic        in_bist_start;
  logic        skid_bist_start;
  logic        link_bist_start;
  logic [SYNAPSE_ADDRESS_WIDTH-1:0] link_address;

  // Take the packet fields that a format names
  assign accept = rtin_valid && ready_q;

`ifdef ACAMAR_DLS_2K
  // Take bit 16 as address bit 8 of the synapse memories only
  // Held at 0 for the key table and the registers, so that their decode and return packets
  // ignore it.
  logic [6:0]  unused_bits;

  assign link_address = {rtin_data[16] && (rtin_data[35] != rtin_data[34]), rtin_data[31:24]};
  assign unused_bits = rtin_data[23:17];
`else
  logic [7:0]  unused_bits;

  assign link_address = rtin_data[31:24];
  assign unused_bits = rtin_data[23:16];
`endif

  // Decode the input register
  assign is_nop = in_opcode_q == OPCODE_NOP;
  assign is_spike = in_opcode_q == OPCODE_SPIKE;
  assign is_write = in_opcode_q == OPCODE_WRITE;
  assign is_read = in_opcode_q == OPCODE_READ;
  assign is_undefined = in_opcode_q[3:2] != 2'd0;
  assign is_key = in_target_q == 2'd0;
  assign is_synapse = in_target_q[1] != in_target_q[0];
  assign is_register = in_target_q == 2'd3;

  // Hold spikes and memory accesses during BIST
  assign held = memory_hold && (is_spike || ((is_write || is_read) && !is_register));

  // Hand the packet to its consumer
  // Nothing leaves in_q while a read response waits in the return register, so that packets
  // behind a response wait at the input.
  assign present = in_valid_q && !response_waiting;
  assign take_spike = present && is_spike && !held && spike_enable && key_stage_free;
  assign take_key_write = present && is_write && is_key && !held && key_write_free;
  assign take_key_read = present && is_read && is_key && !held && key_stage_free && read_free;
  assign access_request = present && is_synapse && !held && (is_write || (is_read && read_free));
  assign take_register_write = present && is_write && is_register;
  assign take_register_read = present && is_read && is_register && read_free;
  assign drop = present && (is_nop || is_undefined || (is_spike && !held && !spike_enable));
  assign bad_opcode = present && is_undefined;

  assign in_take = take_spike || take_key_write || take_key_read || access_grant
                || take_register_write || take_register_read || drop;
  assign in_free = !in_valid_q || in_take;

  // Fill the input register, or the skid register behind it
  assign skid_valid_next = in_free ? 1'b0 : (skid_valid_q || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (in_free) begin
        in_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q <= link_enable && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_free && skid_valid_q) begin
      in_opcode_q <= skid_opcode_q;
      in_target_q <= skid_target_q;
      in_lane_q <= skid_lane_q;
      in_address_q <= skid_address_q;
      in_data_q <= skid_data_q;
      in_stamp_q <= skid_stamp_q;
    end else if (in_free && accept) begin
      in_opcode_q <= rtin_data[39:36];
      in_target_q <= rtin_data[35:34];
      in_lane_q <= rtin_data[33:32];
      in_address_q <= link_address;
      in_data_q <= rtin_data[15:0];
      in_stamp_q <= arrival;
    end
  end

  // Follow the link with the skid register while it is empty
  // Its enable then comes from a register, and the port's valid drives no wide fanout.
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_opcode_q <= rtin_data[39:36];
      skid_target_q <= rtin_data[35:34];
      skid_lane_q <= rtin_data[33:32];
      skid_address_q <= link_address;
      skid_data_q <= rtin_data[15:0];
      skid_stamp_q <= arrival;
    end
  end

  // Block ticks behind a spike or a BIST start of this timestep
  // A BIST start write blocks too, so that a tick after it in link order can never start its
  // markers before the write has raised the BIST hold.
  assign in_bist_start = (in_opcode_q == OPCODE_WRITE) && (in_target_q == 2'd3)
                      && (in_address_q[7:0] == 8'd0) && in_data_q[8];
  assign skid_bist_start = (skid_opcode_q == OPCODE_WRITE) && (skid_target_q == 2'd3)
                        && (skid_address_q[7:0] == 8'd0) && skid_data_q[8];
  assign link_bist_start = (rtin_data[39:36] == OPCODE_WRITE) && (rtin_data[35:34] == 2'd3)
                        && (rtin_data[31:24] == 8'd0) && rtin_data[8];
  assign tick_blocked = (in_valid_q && (is_spike || in_bist_start) && (in_stamp_q == timestep))
                     || (skid_valid_q && ((skid_opcode_q == OPCODE_SPIKE) || skid_bist_start)
                         && (skid_stamp_q == timestep));

  // Tell the feedback port about a BIST start on its way
  // fb_ready falls on the edge after the start write is accepted, before the write reaches in_q.
  assign bist_pending = (in_valid_q && in_bist_start) || (skid_valid_q && skid_bist_start)
                     || (accept && link_bist_start);

  assign rtin_ready = ready_q;
  assign in_valid = in_valid_q;
  assign in_target = in_target_q;
  assign in_lane = in_lane_q;
  assign in_address = in_address_q;
  assign in_data = in_data_q;
  assign in_stamp = in_stamp_q;
  assign in_is_spike = is_spike;
  assign in_is_read = is_read;

endmodule
