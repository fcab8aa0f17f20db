// BIST controller
module dls_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [3:0]  start_stamp,
  input  logic [3:0]  timestep,
  input  logic        pipeline_idle,
  input  logic        crossbar_home,
  input  logic        clear_busy,

  input  logic [2:0]  march_done,
  input  logic [2:0]  march_fail,
  input  logic [3:0]  ring_done,
  input  logic [15:0] ring_fail,

  output logic        ready,
  output logic        hold,
  output logic        tick_hold,
  output logic        bist_run,
  output logic        march_start,
  output logic [3:0]  ring_start,
  output logic        clear_start,

  output logic        running,
  output logic        done,
  output logic        pass,
  output logic [18:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    CLEAR
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        bist_run_q;
  logic        start_pulse_q;
  logic [3:0]  stamp_q;
  logic [6:0]  armed_q;
  logic        done_q;
  logic [18:0] fail_q;
  logic [3:0]  ring_done_q;
  logic [15:0] ring_fail_q;
  logic [6:0]  engine_done;
  logic        fenced;
  logic        finished;

  // Become ready once the key table is clear and every credit is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (!clear_busy && crossbar_home) begin
      ready_q <= 1'b1;
    end
  end

  // Wait for the ticks ahead of the start write, an idle pipeline and every credit
  assign fenced = (timestep == stamp_q) && pipeline_idle && crossbar_home && !clear_busy;

  // Register the partitions' results where they arrive
  // Their done and fail outputs cross the die to this controller, and with the coupling of the
  // neighbouring wires counted they missed the clock through the completion logic behind them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_done_q <= 4'd0;
      ring_fail_q <= 16'd0;
    end else begin
      ring_done_q <= ring_done;
      ring_fail_q <= ring_fail;
    end
  end

  // Count an engine as finished once its done has been low in this run
  // The done outputs hold the previous run's result for a few cycles after the start pulse.
  assign engine_done = {ring_done_q, march_done};
  assign finished = &(armed_q & engine_done);
  assign clear_start = (state_q == RUN) && finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      bist_run_q <= 1'b0;
      start_pulse_q <= 1'b0;
      stamp_q <= 4'd0;
      armed_q <= 7'd0;
      done_q <= 1'b0;
      fail_q <= 19'd0;
    end else begin
      start_pulse_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start && ready_q) begin
            state_q <= DRAIN;
            stamp_q <= start_stamp;
            done_q <= 1'b0;
            fail_q <= 19'd0;
          end
        end
        DRAIN: begin
          if (fenced) begin
            state_q <= RUN;
            bist_run_q <= 1'b1;
            start_pulse_q <= 1'b1;
            armed_q <= 7'd0;
          end
        end
        RUN: begin
          armed_q <= armed_q | ~engine_done;
          if (finished) begin
            state_q <= CLEAR;
            bist_run_q <= 1'b0;
            fail_q <= {ring_fail_q, march_fail};
          end
        end
        default: begin
          if (!clear_busy) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign ready = ready_q;
  assign hold = state_q != IDLE;
  assign tick_hold = (state_q != IDLE) && (timestep == stamp_q);
  assign bist_run = bist_run_q;
  assign march_start = start_pulse_q;
  assign ring_start = {4{start_pulse_q}};
  assign running = state_q != IDLE;
  assign done = done_q;
  assign pass = done_q && (fail_q == 19'd0);
  assign fail = fail_q;

  // Run the engines only with the fence up
  // verilator lint_off SYNCASYNCNET
  engines_fenced: assert property (@(posedge clk) disable iff (!rst_n)
    !start_pulse_q || (bist_run_q && crossbar_home));
  // verilator lint_on SYNCASYNCNET

endmodule
