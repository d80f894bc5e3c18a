// Tap slice: the correlator taps of one chip phase and their CIR bank
//
// The slice registers its sample and the broadcast controls on entry, and every
// tap adds or subtracts the sample by the polarity of the pulse it lags, kept in
// a short history with a bit for each sign per pulse. An underrun beat shifts
// in a dead pulse and adds nothing itself. A flush command moves one tap's
// window sum to the flush register and restarts the tap in the same cycle. The
// window sum then goes through a read, capture, add and write pipeline, and is
// clamped on its way into the bank, whose port A the detector and readback
// share.
module krx_tap_slice #(
  parameter int TAPS  = 16,
  parameter int PHASE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [11:0] beat_sample,
  input  logic        beat_negative,
  input  logic        beat_dead,
  input  logic        beat_first,
  input  logic        flush_valid,
  input  logic [4:0]  flush_tap,
  input  logic [TAPS-1:0] flush_select,
  input  logic        flush_write,
  input  logic [1:0]  flush_segment,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output logic [3:0]  clipped
);

  // Entry controls
  // A clear or a reset zeroes the taps and the history one cycle later from
  // local registers, which keeps the reset tree out of the add loop. The reset
  // lasts at least two edges, so every tap is zero when it ends.
  logic entry_zero;
  logic entry_beat_valid;
  logic entry_flush_valid;
  logic entry_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_zero        <= 1'b1;
      entry_beat_valid  <= 1'b0;
      entry_flush_valid <= 1'b0;
      entry_read_valid  <= 1'b0;
    end else begin
      entry_zero        <= clear;
      entry_beat_valid  <= beat_valid;
      entry_flush_valid <= flush_valid;
      entry_read_valid  <= read_valid;
    end
  end

  // Branch gate
  // Every gate of the slice hangs below this one, so a slice with nothing to
  // do stops its own part of the tree. The enable is the OR of the gates'
  // enables, never a register, because a register would open the branch a
  // cycle after the first beat, stage valid or clear that needs it.
  logic branch_enable;
  logic branch_clk;

  krx_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  // Entry beat
  logic       beat_clk;
  logic [5:0] entry_sample_i;
  logic [5:0] entry_sample_q;
  logic       entry_negative;
  logic       entry_dead;
  logic       entry_first;

  krx_clock_gate u_beat_gate (
    .clk         (branch_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    entry_sample_i <= beat_sample[5:0];
    entry_sample_q <= beat_sample[11:6];
    entry_negative <= beat_negative;
    entry_dead     <= beat_dead;
    entry_first    <= beat_first;
  end

  // Entry flush command
  logic       command_clk;
  logic [4:0] entry_flush_tap;
  logic       entry_flush_write;
  logic [1:0] entry_flush_segment;

  krx_clock_gate u_command_gate (
    .clk         (branch_clk),
    .enable      (flush_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    entry_flush_tap     <= flush_tap;
    entry_flush_write   <= flush_write;
    entry_flush_segment <= flush_segment;
  end

  // Entry tap decisions
  // Whether a tap adds the beat, and whether it restarts, is decided ahead of
  // the entry register, so that the add loop starts at one flop and one gate.
  // The lagging taps read their add decision from a copy per group of four,
  // which keeps each copy's loads near it. A restart is a clear or the tap's
  // own flush, and its gate opens again in the next cycle to drop it.
  localparam int GROUP  = 4;
  localparam int GROUPS = (TAPS + GROUP - 2) / GROUP;

  logic              beat_live;
  logic              entry_live;
  logic [GROUPS-1:0] entry_continue;
  logic              restart_enable;
  logic              restart_clk;
  logic [TAPS-1:0]   entry_restart;

  assign beat_live = beat_valid & !beat_dead & !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live     <= 1'b0;
      entry_continue <= '0;
    end else begin
      entry_live     <= beat_live;
      entry_continue <= {GROUPS{beat_live & !beat_first}};
    end
  end

  assign restart_enable = !rst_n | clear | flush_valid | entry_zero | entry_flush_valid;

  krx_clock_gate u_restart_gate (
    .clk         (branch_clk),
    .enable      (restart_enable),
    .test_enable (scan_en),
    .gated_clk   (restart_clk)
  );

  always_ff @(posedge restart_clk) begin
    if (!rst_n) begin
      entry_restart <= '1;
    end else begin
      entry_restart <= {TAPS{clear}} | ({TAPS{flush_valid}} & flush_select);
    end
  end

  // Entry read request
  logic       request_clk;
  logic [7:0] entry_read_address;

  krx_clock_gate u_request_gate (
    .clk         (branch_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    entry_read_address <= read_address;
  end

  // Polarity history
  // Entry i holds the pulse i beats back, and the beat itself stands for entry
  // 0. A live pulse sets its plus or its minus bit, and a dead one neither, so
  // a tap's add decision is one gate from the history. The older entries
  // clear at a segment's first beat, so that a tap never correlates across a
  // segment boundary.
  logic            history_enable;
  logic            history_clk;
  logic [TAPS-1:1] history_plus;
  logic [TAPS-1:1] history_minus;

  assign history_enable = entry_beat_valid | entry_zero;

  krx_clock_gate u_history_gate (
    .clk         (branch_clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (entry_zero) begin
      history_plus  <= '0;
      history_minus <= '0;
    end else begin
      history_plus  <= {history_plus[TAPS-2:1] & {(TAPS-2){!entry_first}}, !entry_dead & !entry_negative};
      history_minus <= {history_minus[TAPS-2:1] & {(TAPS-2){!entry_first}}, !entry_dead & entry_negative};
    end
  end

  // Tap accumulators
  // Each tap adds the sample, or its complement and a carry for a negative
  // pulse, when its pulse is live. The lower gate clocks bits 0 to 5 of both
  // sums on every load. The upper gate clocks bits 6 to 11 only on a restart
  // or when either add steps its high half, which most loads do not.
  logic [TAPS-1:0][23:0] tap_sum;
  logic [TAPS-1:0]       tap_enable;
  logic [TAPS-1:0]       upper_enable;

  for (genvar q = 0; q < TAPS; q++) begin : g_tap
    logic        take_plus;
    logic        take_minus;
    logic        carry;
    logic [5:0]  pick_i;
    logic [5:0]  pick_q;
    logic [11:0] base_i;
    logic [11:0] base_q;
    logic        tap_clk;
    logic        upper_clk;
    logic [11:0] sum_i;
    logic [11:0] sum_q;

    if (q == 0) begin : g_current
      assign take_plus = entry_live & !entry_negative;
      assign take_minus = entry_live & entry_negative;
    end else begin : g_history
      assign take_plus = entry_continue[(q - 1) / GROUP] & history_plus[q];
      assign take_minus = entry_continue[(q - 1) / GROUP] & history_minus[q];
    end

    assign carry = take_minus;
    assign pick_i = ({6{take_plus}} & entry_sample_i) | ({6{take_minus}} & ~entry_sample_i);
    assign pick_q = ({6{take_plus}} & entry_sample_q) | ({6{take_minus}} & ~entry_sample_q);
    assign base_i = entry_restart[q] ? 12'd0 : sum_i;
    assign base_q = entry_restart[q] ? 12'd0 : sum_q;

    assign tap_enable[q] = take_plus | take_minus | entry_restart[q];

    krx_clock_gate u_gate (
      .clk         (branch_clk),
      .enable      (tap_enable[q]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    // Split add
    // The pick adds into the low six bits. The high half can only step by
    // -1, 0 or +1, so its steps are prepared from the stored bits and the low
    // half's carry only selects one. The kept wires hold that form through
    // synthesis, which would otherwise rebuild a twelve-bit chain.
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [11:0] base;
      logic [5:0]  pick;
      logic [6:0]  low;
      (* keep *) logic       up;
      (* keep *) logic       down;
      (* keep *) logic [5:0] ones;
      (* keep *) logic [5:0] zeros;
      logic [11:0] next;

      assign base = lane ? base_i : base_q;
      assign pick = lane ? pick_i : pick_q;
      assign low = {1'b0, base[5:0]} + {1'b0, pick} + {6'd0, carry};
      assign up = low[6] & !pick[5];
      assign down = !low[6] & pick[5];

      for (genvar b = 0; b < 6; b++) begin : g_bit
        if (b == 0) begin : g_first
          assign ones[b] = 1'b1;
          assign zeros[b] = 1'b1;
        end else begin : g_next
          assign ones[b] = ones[b - 1] & base[6 + b - 1];
          assign zeros[b] = zeros[b - 1] & !base[6 + b - 1];
        end
        assign next[6 + b] = base[6 + b] ^ ((up & ones[b]) | (down & zeros[b]));
      end

      assign next[5:0] = low[5:0];
    end

    // Upper halves
    // A step is a carry out of bit 5 that differs from the addend's sign. The
    // pick is zero in a cycle without a load, so a step already implies a
    // load, and the AND with the lower enable keeps it that way if the pick
    // ever changes.
    assign upper_enable[q] = tap_enable[q]
                           & (entry_restart[q] | g_lane[0].up | g_lane[0].down | g_lane[1].up | g_lane[1].down);

    krx_clock_gate u_upper_gate (
      .clk         (branch_clk),
      .enable      (upper_enable[q]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge tap_clk) begin
      sum_i[5:0] <= g_lane[1].next[5:0];
      sum_q[5:0] <= g_lane[0].next[5:0];
    end

    always_ff @(posedge upper_clk) begin
      sum_i[11:6] <= g_lane[1].next[11:6];
      sum_q[11:6] <= g_lane[0].next[11:6];
    end

    // Tap checks
    always @(posedge clk) begin
      if (rst_n && !scan_en) begin
        assert (!upper_enable[q] || tap_enable[q])
          else $error("slice %0d tap %0d: upper gate enabled without its lower gate", PHASE, q);
        assert (!tap_enable[q] || upper_enable[q]
                || (g_lane[1].next[11:6] == sum_i[11:6] && g_lane[0].next[11:6] == sum_q[11:6]))
          else $error("slice %0d tap %0d: bits 6 to 11 change with the upper gate shut", PHASE, q);
        assert (!upper_enable[q] || entry_restart[q]
                || g_lane[1].next[11:6] != sum_i[11:6] || g_lane[0].next[11:6] != sum_q[11:6])
          else $error("slice %0d tap %0d: upper gate open without a restart or a change of bits 6 to 11", PHASE, q);
      end
    end

    assign tap_sum[q] = {sum_i, sum_q};
  end

  // Flush select
  logic [23:0] flush_sum;

  always_comb begin
    flush_sum = '0;
    for (int q = 0; q < TAPS; q++) begin
      flush_sum = flush_sum | (tap_sum[q] & {24{entry_flush_tap == 5'(q)}});
    end
  end

  // Flush register
  // A read-modify-write reads the bank as its command enters, so that DOUT
  // comes out while the window sum sits in this register. The pipeline
  // carries the segment and tap as a 7-bit index, because bank address bit 5
  // is always zero with at most 20 taps a segment.
  logic        flush_clk;
  logic        stage_flush_valid;
  logic        stage_flush_write;
  logic [6:0]  stage_flush_index;
  logic [23:0] stage_flush_sum;

  krx_clock_gate u_flush_gate (
    .clk         (branch_clk),
    .enable      (entry_flush_valid),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_flush_valid <= 1'b0;
    end else begin
      stage_flush_valid <= entry_flush_valid;
    end
  end

  always_ff @(posedge flush_clk) begin
    stage_flush_write <= entry_flush_write;
    stage_flush_index <= {entry_flush_segment, entry_flush_tap};
    stage_flush_sum   <= flush_sum;
  end

  // Bank
  // The core never reads while a flush is in flight, so the external request
  // simply takes port A when present.
  logic [7:0]  flush_address;
  logic        bank_read_enable;
  logic [7:0]  bank_read_address;
  logic [31:0] bank_read_data;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign flush_address = {entry_flush_segment, 1'b0, entry_flush_tap};
  assign bank_read_enable = entry_read_valid | (entry_flush_valid & !entry_flush_write);
  assign bank_read_address = entry_read_valid ? entry_read_address : flush_address;

  krx_cir_bank #(
    .TAPS (TAPS)
  ) u_bank (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Capture stage
  // DOUT goes straight into its register, because clock to DOUT leaves less
  // than a nanosecond of the cycle.
  logic        capture_enable;
  logic        capture_clk;
  logic        read_pending;
  logic [31:0] capture_word;
  logic        stage_add_valid;
  logic [1:0]  stage_add_write;
  logic [6:0]  stage_add_index;
  logic [23:0] stage_add_sum;

  assign capture_enable = stage_flush_valid | read_pending;

  krx_clock_gate u_capture_gate (
    .clk         (branch_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      stage_add_valid <= 1'b0;
    end else begin
      read_pending    <= entry_read_valid;
      stage_add_valid <= stage_flush_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_word    <= bank_read_data;
    stage_add_write <= {2{stage_flush_write}};
    stage_add_index <= stage_flush_index;
    stage_add_sum   <= stage_flush_sum;
  end

  assign read_data = capture_word;

  // Add stage
  // The window sum is added to the stored word's low twelve bits, and the
  // write register takes that sum and its carry with the stored top bits and
  // the window's sign. The top bits are added and the word clamped on the way
  // into the bank, whose DIN has most of the next cycle to spare, so the chain
  // out of DOUT's register stays twelve bits long. A first-window write adds
  // to zero instead, and each half of the word has its own copy of that flag.
  logic [15:0] stored_i;
  logic [15:0] stored_q;
  logic [12:0] low_i;
  logic [12:0] low_q;

  assign stored_i = stage_add_write[1] ? 16'd0 : capture_word[31:16];
  assign stored_q = stage_add_write[0] ? 16'd0 : capture_word[15:0];
  assign low_i = {1'b0, stored_i[11:0]} + {1'b0, stage_add_sum[23:12]};
  assign low_q = {1'b0, stored_q[11:0]} + {1'b0, stage_add_sum[11:0]};

  // Write register
  logic        write_clk;
  logic        write_first;
  logic [11:0] write_low_i;
  logic [11:0] write_low_q;
  logic        write_carry_i;
  logic        write_carry_q;
  logic [3:0]  write_high_i;
  logic [3:0]  write_high_q;
  logic        write_sign_i;
  logic        write_sign_q;

  krx_clock_gate u_write_gate (
    .clk         (branch_clk),
    .enable      (stage_add_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_add_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= {stage_add_index[6:5], 1'b0, stage_add_index[4:0]};
    write_first   <= stage_add_write[0];
    write_low_i   <= low_i[11:0];
    write_low_q   <= low_q[11:0];
    write_carry_i <= low_i[12];
    write_carry_q <= low_q[12];
    write_high_i  <= stored_i[15:12];
    write_high_q  <= stored_q[15:12];
    write_sign_i  <= stage_add_sum[23];
    write_sign_q  <= stage_add_sum[11];
  end

  // Top bits and clamp
  function automatic logic [15:0] clamp(input logic [4:0] top, input logic [11:0] low);
    if (top[4] != top[3]) begin
      clamp = top[4] ? 16'h8000 : 16'h7fff;
    end else begin
      clamp = {top[3:0], low};
    end
  endfunction

  logic [4:0] top_i;
  logic [4:0] top_q;
  logic       clamped;

  assign top_i = {write_high_i[3], write_high_i} + {5{write_sign_i}} + {4'd0, write_carry_i};
  assign top_q = {write_high_q[3], write_high_q} + {5{write_sign_q}} + {4'd0, write_carry_q};
  assign write_data = {clamp(top_i, write_low_i), clamp(top_q, write_low_q)};
  assign clamped = (top_i[4] != top_i[3]) || (top_q[4] != top_q[3]);

  // Clip flags
  // No reset: a segment's first-window write clears its flag, and every
  // measurement makes those writes before any read-modify-write of the
  // segment, so a flag never reaches a report word from an earlier one. The
  // flags load in the cycle after the write register, as the bank is written.
  logic flag_clk;

  krx_clock_gate u_flag_gate (
    .clk         (branch_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (write_first) begin
      clipped[write_address[7:6]] <= 1'b0;
    end else if (clamped) begin
      clipped[write_address[7:6]] <= 1'b1;
    end
  end

  // Branch enable
  // The branch opens whenever any gate below it does. The upper gates need no
  // term of their own, because each opens only with its lower gate.
  logic [TAPS+8:0] gate_enable;

  assign branch_enable = beat_valid | flush_valid | restart_enable | read_valid | history_enable | (|tap_enable)
                       | entry_flush_valid | capture_enable | stage_add_valid | write_valid;

  assign gate_enable = {beat_valid, flush_valid, restart_enable, read_valid, history_enable, tap_enable,
                        entry_flush_valid, capture_enable, stage_add_valid, write_valid};

  // Branch checks
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (branch_enable || gate_enable == '0)
        else $error("slice %0d: gate enabled with the branch shut (enables %b)", PHASE, gate_enable);
      assert (!branch_enable || gate_enable != '0)
        else $error("slice %0d: branch open with no gate below it enabled", PHASE);
    end
  end

endmodule
