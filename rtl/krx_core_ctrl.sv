// Measurement sequence, command handling and the core side of the crossings.
// A command is taken on the rise of the synchronized request, acted on at
// once and acknowledged. A measurement steps through beats, drain, detection
// and verdict, and the status word is sent to the ring in a loop of
// four-phase handshakes.
module krx_core_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       command_request,
  input  logic [1:0] command_code,
  output logic       command_acknowledge,
  output logic       core_ready,
  output logic       status_request,
  output logic [6:0] status_word,
  input  logic       status_acknowledge,
  input  logic [2:0] ring_seg_count,
  input  logic [5:0] ring_seg_len,
  input  logic [1:0] ring_noise_taps,
  input  logic [7:0] ring_peak_frac,
  input  logic [7:0] ring_noise_mult,
  input  logic [7:0] ring_index_tol,
  input  logic [7:0] ring_amp_ratio,
  input  logic [1:0] ring_readback_seg,
  input  logic [9:0] ring_win_start,
  input  logic [5:0] ring_amp_shift,
  output logic       start,
  output logic       abort,
  output logic       detect_start,
  output logic       readback_start,
  output logic [2:0] seg_count,
  output logic [5:0] seg_len,
  output logic [1:0] noise_taps,
  output logic [7:0] peak_frac,
  output logic [7:0] noise_mult,
  output logic [7:0] index_tol,
  output logic [7:0] amp_ratio,
  output logic [5:0] amp_shift,
  output logic [9:0] win_start,
  output logic [1:0] readback_segment,
  input  logic       last_beat,
  input  logic       drain_done,
  input  logic       detect_done,
  input  logic       verdict_taken,
  input  logic       verdict_pass,
  input  logic       verdict_underrun,
  input  logic       readback_busy
);

  localparam logic [1:0] CODE_START = 2'd1;
  localparam logic [1:0] CODE_ABORT = 2'd2;
  localparam logic [1:0] CODE_READBACK = 2'd3;
  localparam logic [3:0] READY_DELAY = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    DRAIN,
    SETTLE,
    DETECT,
    VERDICT,
    READBACK
  } state_t;

  // Synchronizers
  logic request_seen;
  logic acknowledge_seen;

  krx_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({command_request, status_acknowledge}),
    .sync_out ({request_seen, acknowledge_seen})
  );

  // Ready after reset
  // The delay also holds the status word still while the ring may still be
  // copying the word of a handshake that the reset cut short.
  logic [3:0] settle_time;
  logic       settled;
  logic       clk_settle_time;

  assign settled = settle_time == READY_DELAY;

  krx_clock_gate u_gate_settle_time (
    .clk         (clk),
    .enable      (!settled || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_settle_time)
  );

  always_ff @(posedge clk_settle_time) begin
    if (!rst_n) begin
      settle_time <= '0;
    end else begin
      settle_time <= settle_time + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (settled && !request_seen) begin
      core_ready <= 1'b1;
    end
  end

  // Command decode
  // verdict_taken comes from a register behind the report port, a cycle
  // after the transfer. The core counts as idle in that cycle already, so a
  // command is treated as if the state had moved at the transfer.
  state_t state;
  logic   busy;
  logic   idle;
  logic   take;
  logic   verdict_end;
  logic   take_start;
  logic   take_abort;
  logic   take_readback;
  logic   take_refused;

  assign busy = state != IDLE && state != READBACK;
  assign take = core_ready && request_seen && !command_acknowledge;
  assign verdict_end = state == VERDICT && verdict_taken;
  assign idle = state == IDLE || verdict_end;
  assign take_start = take && command_code == CODE_START && idle;
  // Once the detector has handed over its last result, the verdict goes out
  // and an abort no longer applies.
  assign take_abort = take && command_code == CODE_ABORT && busy && state != VERDICT;
  assign take_readback = take && command_code == CODE_READBACK && idle;
  assign take_refused = take && (command_code == CODE_START || command_code == CODE_READBACK) && !idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_acknowledge <= 1'b0;
    end else if (take) begin
      command_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      command_acknowledge <= 1'b0;
    end
  end

  // Sequence
  // last_beat is decoded from the ingress's counters and the configuration,
  // so it is registered before it steers the state. The drain after it takes
  // Q cycles, so the cycle this costs shows nowhere.
  logic [2:0] drain_wait;
  logic       drain_over;
  logic       last_beat_seen;

  assign drain_over = drain_wait == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat_seen <= 1'b0;
    end else begin
      last_beat_seen <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (take_abort) begin
      state <= IDLE;
    end else if (take_start) begin
      state <= MEASURE;
    end else if (take_readback) begin
      state <= READBACK;
    end else begin
      case (state)
        MEASURE: begin
          if (last_beat_seen) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (drain_over) begin
            state <= DETECT;
          end
        end
        DETECT: begin
          if (detect_done) begin
            state <= VERDICT;
          end
        end
        VERDICT: begin
          if (verdict_taken) begin
            state <= IDLE;
          end
        end
        READBACK: begin
          if (!readback_busy && !readback_start) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drain wait
  // Eight cycles after the last drain command let the slices' read-modify-
  // write pipelines empty before the detector reads the banks.
  logic clk_drain_wait;

  krx_clock_gate u_gate_drain_wait (
    .clk         (clk),
    .enable      (state == SETTLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_drain_wait)
  );

  always_ff @(posedge clk_drain_wait) begin
    if (!rst_n || take_abort) begin
      drain_wait <= '0;
    end else begin
      drain_wait <= drain_wait + 3'd1;
    end
  end

  // Unit pulses
  // A pulse is set by a taken command or the settle's end and clears itself.
  logic [3:0] pulse_state;
  logic [3:0] pulse_next;
  logic       pulse_load;
  logic       clk_pulse;

  assign pulse_state = {start, abort, detect_start, readback_start};
  assign pulse_next = rst_n ? {take_start, take_abort, state == SETTLE && drain_over && !take_abort, take_readback}
                            : 4'd0;
  assign pulse_load = !rst_n || take || state == SETTLE || pulse_state != 4'd0;

  krx_clock_gate u_gate_pulse (
    .clk         (clk),
    .enable      (pulse_load),
    .test_enable (scan_en),
    .gated_clk   (clk_pulse)
  );

  always_ff @(posedge clk_pulse) begin
    {start, abort, detect_start, readback_start} <= pulse_next;
  end

  // Status flags
  logic refused;
  logic aborted;
  logic underrun;
  logic pass;
  logic done;
  logic clk_flags;

  krx_clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (take || verdict_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_flags)
  );

  always_ff @(posedge clk_flags) begin
    if (!rst_n) begin
      refused  <= 1'b0;
      aborted  <= 1'b0;
      underrun <= 1'b0;
      pass     <= 1'b0;
      done     <= 1'b0;
    end else begin
      if (take_start || take_readback) begin
        refused <= 1'b0;
      end else if (take_refused) begin
        refused <= 1'b1;
      end
      if (take_start) begin
        aborted <= 1'b0;
      end else if (take_abort) begin
        aborted <= 1'b1;
      end
      if (take_start) begin
        underrun <= 1'b0;
        pass     <= 1'b0;
        done     <= 1'b0;
      end else if (verdict_end) begin
        underrun <= verdict_underrun;
        pass     <= verdict_pass;
        done     <= 1'b1;
      end
    end
  end

  // Status handshake
  // The word only loads while the request is low and the acknowledge is
  // seen low, so the ring never samples it while it changes.
  logic status_load;
  logic clk_status;

  assign status_load = settled && !status_request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  krx_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  always_ff @(posedge clk_status) begin
    status_word <= {refused, state == READBACK, aborted, underrun, pass, done, busy};
  end

  // Configuration copies
  logic clk_config;
  logic clk_readback;

  krx_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (take_start),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    seg_count  <= ring_seg_count;
    seg_len    <= ring_seg_len;
    noise_taps <= ring_noise_taps;
    peak_frac  <= ring_peak_frac;
    noise_mult <= ring_noise_mult;
    index_tol  <= ring_index_tol;
    amp_ratio  <= ring_amp_ratio;
    amp_shift  <= ring_amp_shift;
    win_start  <= ring_win_start;
  end

  krx_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (take_readback),
    .test_enable (scan_en),
    .gated_clk   (clk_readback)
  );

  always_ff @(posedge clk_readback) begin
    readback_segment <= ring_readback_seg;
  end

  // Gate checks
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (pulse_load || pulse_next == pulse_state)
        else $error("krx_core_ctrl: a unit pulse changes with u_gate_pulse shut");
      assert (!pulse_load || take || state == SETTLE || pulse_state != 4'd0)
        else $error("krx_core_ctrl: u_gate_pulse open with no command, settle or pulse set");
    end
  end

endmodule
