// Beat ingress: port registers, beat counting and flush commands
//
// A beat in the port register is taken while a measurement runs and is
// broadcast to the slices with the polarity of its pulse. A beat that comes
// before the first polarity block is an underrun: it still counts and uses up
// its pulse, but the slices add nothing for it. The ingress counts the segment
// and the beat within it, issues a window flush at beats 32w + q, and drains
// taps 0 to Q-1 one a cycle after the last beat of each segment. The Ipatov
// pins follow the port until the first beat is taken.
module krx_ingress #(
  parameter int NUM_TAPS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pin_beat_valid,
  input  logic [95:0] pin_beat_data,
  input  logic [9:0]  pin_ipatov_index,
  input  logic [24:0] pin_ipatov_amplitude,
  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  seg_count,
  input  logic [5:0]  seg_len,
  input  logic        pol_ready,
  input  logic        pol_negative,
  output logic        pol_take,
  output logic        beat_valid,
  output logic        beat_dead,
  output logic [95:0] beat_data,
  output logic        beat_negative,
  output logic        beat_first,
  output logic        flush_valid,
  output logic [4:0]  flush_tap,
  output logic [NUM_TAPS/8-1:0] flush_select,
  output logic        flush_write,
  output logic [1:0]  flush_segment,
  output logic        underrun,
  output logic        last_beat,
  output logic        drain_done,
  output logic [9:0]  ipatov_index,
  output logic [24:0] ipatov_amplitude,
  output logic        ipatov_taken
);

  localparam int TAPS = NUM_TAPS / 8;

  // Beat port register
  logic        port_valid;
  logic        port_clk;
  logic [95:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pin_beat_valid;
    end
  end

  krx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pin_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= pin_beat_data;
  end

  // Acceptance
  logic        running;
  logic [1:0]  segment;
  logic [11:0] beat_index;
  logic        accept;
  logic        segment_end;
  logic        final_segment;

  assign accept = port_valid & running;
  assign segment_end = accept & (beat_index[5:0] == 6'h3f) & (beat_index[11:6] == seg_len - 6'd1);
  assign final_segment = ({1'b0, segment} == seg_count - 3'd1);

  // Segment and beat counters
  logic count_clk;

  krx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start | abort | accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || abort) begin
      running    <= 1'b0;
      segment    <= 2'd0;
      beat_index <= 12'd0;
    end else if (start) begin
      running    <= 1'b1;
      segment    <= 2'd0;
      beat_index <= 12'd0;
    end else if (segment_end) begin
      running    <= !final_segment;
      segment    <= segment + 2'd1;
      beat_index <= 12'd0;
    end else if (accept) begin
      beat_index <= beat_index + 12'd1;
    end
  end

  // Drain sequence
  logic       draining;
  logic [4:0] drain_tap;
  logic [1:0] drain_segment;
  logic       drain_final;
  logic       drain_last_tap;

  logic       drain_clk;
  logic       drain_load;
  logic [8:0] drain_state;
  logic [8:0] drain_next;

  assign drain_last_tap = (drain_tap == 5'(TAPS - 1));
  assign drain_state = {draining, drain_tap, drain_segment, drain_final};

  // Start and abort stay in the enable although nothing drains then, because
  // the tap, segment and final flag keep the last drain's values.
  assign drain_load = !rst_n || abort || start || segment_end || draining;

  always_comb begin
    if (!rst_n || abort || start) begin
      drain_next = '0;
    end else if (segment_end) begin
      drain_next = {1'b1, 5'd0, segment, final_segment};
    end else if (draining) begin
      drain_next = {!drain_last_tap, drain_tap + 5'd1, drain_segment, drain_final};
    end else begin
      drain_next = drain_state;
    end
  end

  krx_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    {draining, drain_tap, drain_segment, drain_final} <= drain_next;
  end

  // Broadcast
  assign pol_take = accept;
  assign beat_valid = accept;
  assign beat_dead = !pol_ready;
  assign beat_data = port_data;
  assign beat_negative = pol_negative;
  assign beat_first = (beat_index == 12'd0);

  // Flush command
  // A drain and a window flush never meet, because the drain takes Q cycles
  // and the next segment's first window flush comes at its beat 32. The tap
  // number has a register of its own, loaded with the value that the counters
  // give it in the next cycle, so that its broadcast starts at a flop. A
  // one-hot copy goes to the slices' restart registers, which then need no
  // decoder at the far end of the broadcast.
  logic            window_flush;
  logic [4:0]      next_flush_tap;
  logic [TAPS-1:0] next_flush_select;
  logic            flush_load;
  logic            flush_clk;

  assign window_flush = accept & (beat_index[11:5] != 7'd0) & (beat_index[4:0] < 5'(TAPS));
  assign flush_valid = window_flush | draining;
  assign flush_write = !draining & (beat_index[11:6] == 6'd0);
  assign flush_segment = draining ? drain_segment : segment;

  always_comb begin
    if (!rst_n || abort || start || segment_end) begin
      next_flush_tap = 5'd0;
    end else if (draining && !drain_last_tap) begin
      next_flush_tap = drain_tap + 5'd1;
    end else if (accept) begin
      next_flush_tap = beat_index[4:0] + 5'd1;
    end else begin
      next_flush_tap = beat_index[4:0];
    end
  end

  // Flush register gate
  // Outside these terms the next tap is the beat counter's low bits, which
  // only move with a beat, and the registers already hold them. A start needs
  // no term, because the counter and the tap are zero whenever no
  // measurement runs.
  assign next_flush_select = TAPS'(1) << next_flush_tap;
  assign flush_load = !rst_n || abort || accept || draining;

  krx_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_load),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_tap    <= next_flush_tap;
    flush_select <= next_flush_select;
  end

  // Events
  assign underrun = accept & !pol_ready;
  assign last_beat = segment_end & final_segment;
  assign drain_done = draining & drain_final & drain_last_tap;

  // Ipatov port register
  // The register follows the pins from the start until the first beat is
  // taken, so that it keeps the values that were on the pins with that beat.
  logic ipatov_load;
  logic ipatov_clk;

  assign ipatov_load = start | (running & (segment == 2'd0) & beat_first & !accept);

  krx_clock_gate u_ipatov_gate (
    .clk         (clk),
    .enable      (ipatov_load),
    .test_enable (scan_en),
    .gated_clk   (ipatov_clk)
  );

  always_ff @(posedge ipatov_clk) begin
    ipatov_index     <= pin_ipatov_index;
    ipatov_amplitude <= pin_ipatov_amplitude;
  end

  assign ipatov_taken = accept & (segment == 2'd0) & beat_first;

  // Gate checks
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (flush_load || (next_flush_tap == flush_tap && next_flush_select == flush_select))
        else $error("krx_ingress: flush_tap or flush_select changes with u_flush_gate shut");
      assert (!flush_load || accept || draining || abort)
        else $error("krx_ingress: u_flush_gate open with no beat, drain or abort");
      assert (drain_load || drain_next == drain_state)
        else $error("krx_ingress: drain register changes with u_drain_gate shut");
      assert (!drain_load || segment_end || draining || start || abort)
        else $error("krx_ingress: u_drain_gate open with no segment end, drain, start or abort");
    end
  end

endmodule
