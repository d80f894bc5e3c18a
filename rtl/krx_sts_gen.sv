// STS polarity generator. AES-128 encrypts the seed and a running block
// counter, one 32-bit column a cycle through four shared S-boxes, with the
// round keys made on the fly in a fifth cycle of each round (51 cycles a
// block). A finished block waits in the AES state until the pulse buffer has
// given out the previous one, so the state is the second half of the polarity
// double buffer. The buffer is read at the pulse index, which also counts the
// beats taken before the first block was ready, so those pulses are skipped.
module krx_sts_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [127:0] key,
  input  logic [95:0]  seed,
  input  logic [31:0]  counter,
  output logic         pol_ready,
  output logic         pol_negative,
  input  logic         pol_take
);

  logic [127:0] held_key;
  logic [95:0]  held_seed;
  logic [31:0]  block_counter;
  logic [7:0]   state [4][4];
  logic [31:0]  round_key [4];
  logic [127:0] pulse_buffer;
  logic [6:0]   pulse_index;

  logic         block_load;
  logic         engine_busy;
  logic         block_done;
  logic         key_phase;
  logic [1:0]   column;
  logic [3:0]   aes_round;
  logic         final_round;

  // Local reset and abort
  // The reset and the abort come from across the die, so they are registered
  // here and act a cycle later. Neither needs that cycle: the core is not
  // ready for a command until twelve cycles after a reset, and after an abort
  // the ingress takes no beat, so nothing reads the polarity before the next
  // start.
  logic local_rst_n;
  logic local_abort;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    local_abort <= abort;
  end

  // Sequence events
  // pol_take crosses the die and arrives late, so it only selects between
  // next values that are formed without it.
  logic         last_column;
  logic         block_finish;
  logic         take;
  logic         last_pulse;
  logic         wrap_ready;
  logic         wrap_late;
  logic         first_transfer;
  logic         wrap_transfer;
  logic         transfer;
  logic         block_late;
  logic         buffered;
  logic         priming;

  assign last_column    = engine_busy && !key_phase && (column == 2'd3);
  assign block_finish   = last_column && final_round;
  assign take           = pol_take;
  assign last_pulse     = pol_ready && (pulse_index == 7'd127);
  assign wrap_ready     = last_pulse && block_done;
  assign wrap_late      = last_pulse && !block_done;
  assign first_transfer = block_done && !buffered;
  assign wrap_transfer  = take && wrap_ready;
  assign transfer       = first_transfer || wrap_transfer;
  assign block_late     = take && wrap_late;
  assign priming        = buffered && !pol_ready;

  // Start values
  logic held_clk;

  krx_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_key  <= key;
    held_seed <= seed;
  end

  // Block counter
  // The counter steps once a block, so each byte's carry out is kept as a
  // flag that is registered with the byte, and a byte steps when the flags
  // below it are all set. A 32-bit carry chain would not fit in one cycle.
  logic       counter_clk;
  logic [2:0] byte_full;

  krx_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (start || block_load),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  for (genvar part = 0; part < 4; part++) begin : g_counter_byte
    logic step;

    if (part == 0) begin : g_low
      assign step = 1'b1;
    end else begin : g_high
      assign step = &byte_full[part - 1:0];
    end

    always_ff @(posedge counter_clk) begin
      if (start) begin
        block_counter[8 * part +: 8] <= counter[8 * part +: 8];
      end else begin
        block_counter[8 * part +: 8] <= block_counter[8 * part +: 8] + {7'd0, step};
      end
    end

    if (part < 3) begin : g_flag
      always_ff @(posedge counter_clk) begin
        if (start) begin
          byte_full[part] <= &counter[8 * part +: 8];
        end else if (step) begin
          byte_full[part] <= (block_counter[8 * part +: 8] == 8'hfe);
        end
      end
    end
  end

  // Round sequence
  logic sequence_clk;

  krx_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (!local_rst_n || block_load || engine_busy),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // Round r writes each new byte back where the byte it consumed sat, so row
  // i of the state drifts by i columns a round. Column c of round r therefore
  // finds its row i byte at column c + r*i, and the output block lands at
  // column c + 2i. The positions are registered to keep the adders out of the
  // S-box path.
  logic       next_key_phase;
  logic [1:0] next_column;
  logic [3:0] next_round;
  logic [1:0] diagonal [1:3];
  logic [1:0] position [4];

  always_comb begin
    if (block_load) begin
      next_key_phase = 1'b1;
      next_column    = 2'd0;
      next_round     = 4'd1;
    end else if (key_phase) begin
      next_key_phase = 1'b0;
      next_column    = 2'd0;
      next_round     = aes_round;
    end else begin
      next_key_phase = last_column;
      next_column    = column + 2'd1;
      next_round     = aes_round + {3'd0, last_column};
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (!local_rst_n) begin
      key_phase   <= 1'b0;
      column      <= 2'd0;
      aes_round   <= 4'd0;
      final_round <= 1'b0;
      diagonal[1] <= 2'd0;
      diagonal[2] <= 2'd0;
      diagonal[3] <= 2'd0;
    end else begin
      key_phase   <= next_key_phase;
      column      <= next_column;
      aes_round   <= next_round;
      final_round <= (next_round == 4'd10);
      diagonal[1] <= next_column + next_round[1:0];
      diagonal[2] <= next_column + {next_round[0], 1'b0};
      diagonal[3] <= next_column - next_round[1:0];
    end
  end

  assign position[0] = column;
  assign position[1] = diagonal[1];
  assign position[2] = diagonal[2];
  assign position[3] = diagonal[3];

  // Round datapath
  // A cycle's S-box results are registered, and the next cycle mixes them
  // and writes the bytes into the state, or makes the round key's first word
  // from them after a key phase, while the S-boxes take the next column. So
  // the S-boxes and the MixColumns XOR trees each have a cycle of their own,
  // and the first block still takes 51 cycles, as the last column's write
  // overlaps the cycle that moves the block into the pulse buffer.
  logic [7:0]  sbox_in [4];
  logic [7:0]  sbox_out [4];
  logic [7:0]  sbox_result [4];
  logic        mix_pending;
  logic        mix_final;
  logic [1:0]  mix_position [4];
  logic [7:0]  new_byte [4];
  logic [7:0]  round_constant;
  logic [31:0] next_word;

  // Key schedule
  // Columns 0 to 3 each make one word of the round key and shift it in,
  // column 0 from the key phase's S-box result. The word that a column's
  // bytes need is then in the last slot while they are mixed, a cycle later.
  always_comb begin
    case (aes_round)
      4'd1:    round_constant = 8'h01;
      4'd2:    round_constant = 8'h02;
      4'd3:    round_constant = 8'h04;
      4'd4:    round_constant = 8'h08;
      4'd5:    round_constant = 8'h10;
      4'd6:    round_constant = 8'h20;
      4'd7:    round_constant = 8'h40;
      4'd8:    round_constant = 8'h80;
      4'd9:    round_constant = 8'h1b;
      4'd10:   round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  logic [31:0] substituted;
  logic        key_clk;

  assign substituted = {sbox_result[0] ^ round_constant, sbox_result[1], sbox_result[2], sbox_result[3]};
  assign next_word   = round_key[0] ^ ((column == 2'd0) ? substituted : round_key[3]);

  krx_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (block_load || (engine_busy && !key_phase)),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (block_load) begin
      round_key[0] <= held_key[127:96];
      round_key[1] <= held_key[95:64];
      round_key[2] <= held_key[63:32];
      round_key[3] <= held_key[31:0];
    end else begin
      round_key[0] <= round_key[1];
      round_key[1] <= round_key[2];
      round_key[2] <= round_key[3];
      round_key[3] <= next_word;
    end
  end

  // S-box inputs
  // The S-box inputs are picked a cycle ahead into a register, so that the
  // round path starts at a flop rather than at the column select. The key
  // phase takes the last key word as it is shifted in, or the loaded key's.
  // A column reads one column on from the one before, and column 0 reads
  // where the key phase already points. A column reads no byte of the column
  // in the state's write port, except that the first column of a round reads
  // in row 3 the byte of the round before's last column, so the pick takes
  // that byte from the write port.
  logic       pick_clk;
  logic [1:0] pick_position [4];

  krx_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (block_load || engine_busy),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  for (genvar row = 0; row < 4; row++) begin : g_sbox
    assign pick_position[row] = key_phase ? position[row] : position[row] + 2'd1;

    always_ff @(posedge pick_clk) begin
      if (block_load) begin
        sbox_in[row] <= held_key[31 - 8 * ((row + 1) % 4) -: 8];
      end else if (last_column) begin
        sbox_in[row] <= next_word[31 - 8 * ((row + 1) % 4) -: 8];
      end else if (row == 3 && key_phase && mix_pending) begin
        sbox_in[row] <= new_byte[row];
      end else begin
        sbox_in[row] <= state[pick_position[row]][row];
      end
    end

    krx_aes_sbox u_sbox (
      .data_in  (sbox_in[row]),
      .data_out (sbox_out[row])
    );
  end

  // S-box results
  logic result_clk;
  logic mix_clk;

  krx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  krx_clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (engine_busy && !key_phase),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      mix_pending <= 1'b0;
    end else begin
      mix_pending <= engine_busy && !key_phase;
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_result
    always_ff @(posedge result_clk) begin
      sbox_result[row] <= sbox_out[row];
    end

    always_ff @(posedge mix_clk) begin
      mix_position[row] <= position[row];
    end
  end

  always_ff @(posedge mix_clk) begin
    mix_final <= final_round;
  end

  // MixColumns and round key
  // xtime is linear, so the two doubled bytes share one xtime of their sum.
  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [7:0] mixed [4];
  logic [7:0] plain [4];

  for (genvar row = 0; row < 4; row++) begin : g_mix
    assign mixed[row] = xtime(sbox_result[row] ^ sbox_result[(row + 1) % 4])
                      ^ sbox_result[(row + 1) % 4]
                      ^ sbox_result[(row + 2) % 4]
                      ^ sbox_result[(row + 3) % 4]
                      ^ round_key[3][31 - 8 * row -: 8];
    assign plain[row] = sbox_result[row] ^ round_key[3][31 - 8 * row -: 8];
    assign new_byte[row] = mix_final ? plain[row] : mixed[row];
  end

  // AES state
  // The byte gates hang below one branch gate, which stops the tree above
  // them between blocks. Its enable is the OR of theirs and nothing
  // registered, because a registered copy would open the branch a cycle late.
  logic [127:0] first_block;
  logic [15:0]  byte_enable;
  logic         state_branch_enable;
  logic         state_clk;

  assign first_block = {held_seed, block_counter} ^ held_key;
  assign state_branch_enable = |byte_enable;

  krx_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (state_branch_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar col = 0; col < 4; col++) begin : g_state_column
    for (genvar row = 0; row < 4; row++) begin : g_state_byte
      logic       byte_clk;
      logic [7:0] stored;

      assign byte_enable[4 * col + row] = block_load || (mix_pending && mix_position[row] == col);

      krx_clock_gate u_byte_gate (
        .clk         (state_clk),
        .enable      (byte_enable[4 * col + row]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (block_load) begin
          stored <= first_block[127 - 32 * col - 8 * row -: 8];
        end else begin
          stored <= new_byte[row];
        end
      end

      assign state[col][row] = stored;
    end
  end

  // State branch checks
  always @(posedge clk) begin
    if (local_rst_n && !scan_en) begin
      assert (state_branch_enable || byte_enable == '0)
        else $error("sts_gen: a state byte gate opens while the state branch is shut");
      assert (!state_branch_enable || byte_enable != '0)
        else $error("sts_gen: the state branch opens with no state byte gate open");
    end
  end

  // Output block
  // The last column of round 10 writes the block's last word, and the first
  // block moves into the pulse buffer while that write is still pending, so
  // the last word is read from the write port then.
  logic [127:0] output_block;

  for (genvar col = 0; col < 4; col++) begin : g_output_column
    for (genvar row = 0; row < 4; row++) begin : g_output_byte
      if (col == 3) begin : g_last
        assign output_block[127 - 32 * col - 8 * row -: 8] = mix_pending ? new_byte[row]
                                                                          : state[(col + 2 * row) % 4][row];
      end else begin : g_other
        assign output_block[127 - 32 * col - 8 * row -: 8] = state[(col + 2 * row) % 4][row];
      end
    end
  end

  // Pulse buffer
  logic buffer_clk;

  krx_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    pulse_buffer <= output_block;
  end

  // Pulse index
  // The index counts every beat taken, underruns included, and wraps at the
  // last pulse of a block just as the next block moves in.
  logic index_clk;

  krx_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (!local_rst_n || start || take),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!local_rst_n || start) begin
      pulse_index <= 7'd0;
    end else begin
      pulse_index <= pulse_index + 7'd1;
    end
  end

  // Next polarity
  // The bit of the next pulse is picked ahead into a register, so that the
  // broadcast to the slices starts at a flop. After the first block moves in,
  // one priming cycle picks its first bit, and beats in that cycle are still
  // underruns. The bits of the current and the following pulse are both
  // picked, and the take chooses between them. The two are kept wires, or
  // synthesis would fold the take back into the buffer's select.
  (* keep *) logic current_bit;
  (* keep *) logic following_bit;
  logic next_clk;

  assign current_bit   = pulse_buffer[7'd127 - pulse_index];
  assign following_bit = wrap_ready ? output_block[127] : pulse_buffer[7'd126 - pulse_index];

  krx_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (priming || (pol_ready && take)),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    pol_negative <= take ? following_bit : current_bit;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      block_load  <= 1'b0;
      engine_busy <= 1'b0;
      block_done  <= 1'b0;
      buffered    <= 1'b0;
      pol_ready   <= 1'b0;
    end else if (start) begin
      block_load  <= 1'b1;
      engine_busy <= 1'b0;
      block_done  <= 1'b0;
      buffered    <= 1'b0;
      pol_ready   <= 1'b0;
    end else if (local_abort) begin
      block_load  <= 1'b0;
      engine_busy <= 1'b0;
      block_done  <= 1'b0;
      buffered    <= 1'b0;
      pol_ready   <= 1'b0;
    end else begin
      block_load  <= transfer;
      engine_busy <= block_load || (engine_busy && !block_finish);
      block_done  <= block_finish || (block_done && !transfer);
      buffered    <= first_transfer || (buffered && !block_late);
      pol_ready   <= priming || (pol_ready && !block_late);
    end
  end

endmodule
