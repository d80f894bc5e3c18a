// Consistency check, verdict and report port
// Once the Ipatov values are captured, a serial multiplier forms the least
// passing peak power, (amplitude^2 x A) >> (8 + S), in at most 134 cycles, and
// the accepted first path indices are turned into a range. A detector result
// is captured into a check stage, both checks are formed from the copy in the
// next cycle, and its segment word is pushed one cycle later. The verdict word
// follows the last segment's word. Every word passes through a staging word
// and the output register under the pins. report_ready only selects the
// output register's data input, and the verdict's transfer reaches the core
// control through a register.
module krx_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  seg_count,
  input  logic [7:0]  index_tol,
  input  logic [7:0]  amp_ratio,
  input  logic [5:0]  amp_shift,
  input  logic [9:0]  win_start,
  input  logic [9:0]  ipatov_index,
  input  logic [24:0] ipatov_amplitude,
  input  logic        ipatov_taken,
  input  logic        underrun,
  input  logic        result_valid,
  input  logic [1:0]  result_segment,
  input  logic        result_found,
  input  logic [7:0]  result_first_path,
  input  logic [7:0]  result_peak_index,
  input  logic [31:0] result_peak_power,
  input  logic [3:0]  segment_clipped,
  output logic        result_ready,
  output logic [63:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,
  output logic        verdict_taken,
  output logic        verdict_pass,
  output logic        verdict_underrun
);

  logic check_valid;
  logic [1:0] check_segment;
  logic check_found;
  logic [7:0] check_first_path;
  logic [7:0] check_peak_index;
  logic [31:0] check_peak_power;
  logic check_index_ok;
  logic check_amplitude_ok;
  logic check_clipped;

  logic verdict_pending;
  logic [7:0] underrun_count;
  logic [3:0] segment_pass;

  logic stage_valid;
  logic [63:0] stage_data;

  logic push_segment;
  logic push_verdict;
  logic push;
  logic [63:0] push_data;

  // Underrun count
  logic underrun_clk;

  krx_clock_gate u_underrun_gate (
    .clk         (clk),
    .enable      (start || underrun),
    .test_enable (scan_en),
    .gated_clk   (underrun_clk)
  );

  always_ff @(posedge underrun_clk) begin
    if (start) begin
      underrun_count <= 8'd0;
    end else if (underrun_count != 8'hff) begin
      underrun_count <= underrun_count + 8'd1;
    end
  end

  // Amplitude threshold
  // Three serial steps: A times the amplitude, then that times the amplitude,
  // both LSB first over the amplitude's bits, then S right shifts, two a
  // cycle. The counter runs down through each step. A multiplying step adds
  // the multiplicand into the upper part of its register and shifts the whole
  // register right. The product's step takes three cycles, one for each 11-bit
  // third of the add, and the third being added and the multiplicand's third
  // rotate into the same place each cycle, so one short adder with fixed
  // inputs serves all three. The multiplier bit of each step is picked ahead
  // into a register and only chooses between the sum and the old value, so
  // neither the counter's select nor the bit's fanout lies in front of a
  // carry chain.
  typedef enum logic [1:0] {
    PRODUCT_IDLE,
    PRODUCT_RATIO,
    PRODUCT_SQUARE,
    PRODUCT_SHIFT
  } product_step_t;

  product_step_t product_step;
  logic          threshold_ready;
  logic [6:0]    product_count;
  logic          multiplier_bit;
  logic [32:0]   scaled_amplitude;
  logic [57:0]   product;
  logic [1:0]    product_phase;
  logic          phase_carry;
  logic          last_phase;
  logic [8:0]    ratio_sum;
  logic [11:0]   square_sum;
  logic [6:0]    count_minus_one;
  logic [31:0]   amplitude_bits;
  logic [32:0]   amplitude_threshold;
  logic          product_busy;
  logic          product_clk;

  assign product_busy = product_step != PRODUCT_IDLE;
  assign amplitude_bits = 32'(ipatov_amplitude);

  assign ratio_sum = 9'(scaled_amplitude[32:25]) + 9'(amp_ratio);
  assign square_sum = 12'(product[35:25]) + 12'(scaled_amplitude[10:0]) + 12'(phase_carry);

  assign last_phase = product_phase == 2'd2;
  assign count_minus_one = product_count - 7'd1;

  // Step register gate
  // The step, the ready flag and offset_loaded below share a gate. Start and
  // abort stay in its enable because they clear a ready flag left set.
  // offset_loaded keeps a term of its own for an abort in the cycle of the
  // first beat, after which the step is idle but the flag must still clear.
  product_step_t next_product_step;
  logic          next_threshold_ready;
  logic          offset_loaded;
  logic          step_load;
  logic          step_clk;

  assign step_load = !rst_n || abort || start || ipatov_taken || product_busy || offset_loaded;

  always_comb begin
    next_product_step    = product_step;
    next_threshold_ready = threshold_ready;
    if (!rst_n || abort || start) begin
      next_product_step    = PRODUCT_IDLE;
      next_threshold_ready = 1'b0;
    end else begin
      case (product_step)
        PRODUCT_IDLE: begin
          if (ipatov_taken) begin
            next_product_step = PRODUCT_RATIO;
          end
        end
        PRODUCT_RATIO: begin
          if (product_count == 7'd0) begin
            next_product_step = PRODUCT_SQUARE;
          end
        end
        PRODUCT_SQUARE: begin
          if (last_phase && product_count == 7'd0) begin
            next_product_step = PRODUCT_SHIFT;
          end
        end
        default: begin
          if (product_count == 7'd0) begin
            next_product_step    = PRODUCT_IDLE;
            next_threshold_ready = 1'b1;
          end
        end
      endcase
    end
  end

  krx_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    product_step    <= next_product_step;
    threshold_ready <= next_threshold_ready;
  end

  krx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (ipatov_taken || product_busy),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    case (product_step)
      PRODUCT_IDLE: begin
        scaled_amplitude <= '0;
        product          <= '0;
        product_count    <= 7'd24;
        product_phase    <= 2'd0;
        phase_carry      <= 1'b0;
        multiplier_bit   <= amplitude_bits[0];
      end
      PRODUCT_RATIO: begin
        scaled_amplitude <= {multiplier_bit ? ratio_sum : 9'(scaled_amplitude[32:25]), scaled_amplitude[24:1]};
        product_count    <= (product_count == 7'd0) ? 7'd24 : count_minus_one;
        multiplier_bit   <= (product_count == 7'd0) ? amplitude_bits[0]
                                                     : amplitude_bits[5'd24 - count_minus_one[4:0]];
      end
      PRODUCT_SQUARE: begin
        product_phase    <= last_phase ? 2'd0 : product_phase + 2'd1;
        scaled_amplitude <= {scaled_amplitude[10:0], scaled_amplitude[32:11]};
        if (!last_phase) begin
          product[57:25]   <= {multiplier_bit ? square_sum[10:0] : product[35:25], product[57:36]};
          phase_carry      <= multiplier_bit && square_sum[11];
        end else begin
          product          <= {multiplier_bit ? square_sum : 12'(product[35:25]), product[57:36], product[24:1]};
          phase_carry      <= 1'b0;
          product_count    <= (product_count == 7'd0) ? 7'(amp_shift) : count_minus_one;
          multiplier_bit   <= amplitude_bits[5'd24 - count_minus_one[4:0]];
        end
      end
      default: begin
        if (product_count >= 7'd2) begin
          product          <= {2'd0, product[57:2]};
          product_count    <= product_count - 7'd2;
        end else if (product_count == 7'd1) begin
          product          <= {1'b0, product[57:1]};
          product_count    <= 7'd0;
        end
      end
    endcase
  end

  // The fixed shift by 8 is taken in the wiring. Anything above 32 bits lies
  // beyond every peak power.
  assign amplitude_threshold = {|product[57:40], product[39:8]};

  // Index range
  // |fp + WIN_START - ipatov_index| <= INDEX_TOL holds exactly when fp lies
  // in [ipatov_index - WIN_START - INDEX_TOL, ipatov_index - WIN_START + INDEX_TOL],
  // so both ends are formed once per measurement and a result is only
  // compared. Both ends first take ipatov_index - WIN_START and then the
  // tolerance a cycle later, so that no second add follows the wires from the
  // ingress and the core control.
  logic signed [11:0] index_low;
  logic signed [11:0] index_high;
  logic next_offset_loaded;
  logic range_clk;

  assign next_offset_loaded = rst_n && ipatov_taken;

  always_ff @(posedge step_clk) begin
    offset_loaded <= next_offset_loaded;
  end

  krx_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (ipatov_taken || offset_loaded),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (offset_loaded) begin
      index_low <= index_low - $signed({4'd0, index_tol});
      index_high <= index_high + $signed({4'd0, index_tol});
    end else begin
      index_low <= $signed({2'd0, ipatov_index}) - $signed({2'd0, win_start});
      index_high <= $signed({2'd0, ipatov_index}) - $signed({2'd0, win_start});
    end
  end

  // Check stage
  // The result is captured as it comes, with nothing on the wire from the
  // detector, and the checks are formed from the copy while checked is low.
  // The stage takes the next result in the cycle that pushes its word.
  logic take;
  logic checked;
  logic signed [11:0] first_path;
  logic check_clk;
  logic compare_clk;

  assign result_ready = threshold_ready && (!check_valid || (checked && !stage_valid));
  assign take = result_valid && result_ready;
  assign first_path = $signed({4'd0, check_first_path});

  krx_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_segment <= result_segment;
    check_found <= result_found;
    check_first_path <= result_first_path;
    check_peak_index <= result_peak_index;
    check_peak_power <= result_peak_power;
    check_clipped <= segment_clipped[result_segment];
  end

  // The amplitude compare goes by halves to keep its carry chains short.
  logic upper_above;
  logic upper_equal;
  logic lower_ok;

  assign upper_above = check_peak_power[31:16] > amplitude_threshold[31:16];
  assign upper_equal = check_peak_power[31:16] == amplitude_threshold[31:16];
  assign lower_ok = check_peak_power[15:0] >= amplitude_threshold[15:0];

  krx_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (check_valid && !checked),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    check_index_ok <= first_path >= index_low && first_path <= index_high;
    check_amplitude_ok <= !amplitude_threshold[32] && (upper_above || (upper_equal && lower_ok));
  end

  // Segment and verdict words
  logic passed;
  logic last_segment;
  logic [3:0] measured;
  logic [1:0] segments_minus_one;
  logic [63:0] segment_word;
  logic [63:0] verdict_word;

  assign passed = check_found && check_index_ok && check_amplitude_ok && !check_clipped;
  assign last_segment = ({1'b0, check_segment} + 3'd1) == seg_count;
  assign segments_minus_one = 2'(seg_count - 3'd1);

  always_comb begin
    case (segments_minus_one)
      2'd0: measured = 4'b0001;
      2'd1: measured = 4'b0011;
      2'd2: measured = 4'b0111;
      default: measured = 4'b1111;
    endcase
  end

  assign verdict_underrun = underrun_count != 8'd0;
  assign verdict_pass = ((segment_pass & measured) == measured) && !verdict_underrun;

  assign segment_word = {4'h1, check_segment, check_found, check_index_ok, check_amplitude_ok, passed,
                         check_clipped, 5'd0, check_first_path, check_peak_index, check_peak_power};
  assign verdict_word = {4'h2, segment_pass, verdict_pass, verdict_underrun, segments_minus_one,
                         underrun_count, 2'd0, ipatov_index, 7'd0, ipatov_amplitude};

  assign push_segment = check_valid && checked && !stage_valid;
  assign push_verdict = verdict_pending && !check_valid && !stage_valid;
  assign push = push_segment || push_verdict;
  assign push_data = push_verdict ? verdict_word : segment_word;

  logic pass_clk;

  krx_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (start || push_segment),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (start) begin
      segment_pass <= 4'd0;
    end else begin
      segment_pass[check_segment] <= passed;
    end
  end

  // Staging word and output register
  // A word is pushed only into an empty staging word, so nothing upstream
  // depends on report_ready, and the output register takes the staging word
  // whenever it is free. The report's words are far apart, so a word every
  // second cycle is enough, and the wires from the check stage end at the
  // staging word without a ready in their cycle.
  // report_ready arrives late, so it is the last select in front of the
  // output register and never reaches a clock gate's enable, which is timed a
  // clock tree earlier.
  logic output_free;
  logic [63:0] held_word;
  logic stage_clk;
  logic output_clk;

  assign output_free = !report_valid || report_ready;

  krx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= push_data;
  end

  krx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  assign held_word = report_valid ? report_data : stage_data;

  always_ff @(posedge output_clk) begin
    report_data <= report_ready ? stage_data : held_word;
  end

  // Word valids
  // The check stage's flags, the pending verdict, the staging and output
  // valids and the verdict's transfer share a gate. Each is set by a taken
  // result or by a flag before it and clears itself, so the gate opens on a
  // take and while any of them is set. report_ready stays out of the enable.
  // Bit 61 is set in the verdict word's type and clear in the segment word's.
  // The transfer is registered here under the pins, so the core control sees
  // it a cycle later and report_ready goes no further.
  logic [5:0] valid_state;
  logic [5:0] valid_next;
  logic valid_load;
  logic valid_clk;

  assign valid_state = {check_valid, checked, verdict_pending, stage_valid, report_valid, verdict_taken};
  assign valid_load = !rst_n || take || (|valid_state);

  always_comb begin
    if (!rst_n) begin
      valid_next = '0;
    end else if (abort) begin
      valid_next = {5'd0, report_valid && report_ready && report_data[61]};
    end else begin
      valid_next = {take || (check_valid && !push_segment), check_valid && !push_segment,
                    (push_segment && last_segment) || (verdict_pending && !push_verdict),
                    push || (stage_valid && !output_free), stage_valid || !output_free,
                    report_valid && report_ready && report_data[61]};
    end
  end

  krx_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_load),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    {check_valid, checked, verdict_pending, stage_valid, report_valid, verdict_taken} <= valid_next;
  end

  // Gate checks
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (step_load || (next_product_step == product_step && next_threshold_ready == threshold_ready
                            && next_offset_loaded == offset_loaded))
        else $error("krx_report: product_step, threshold_ready or offset_loaded changes with u_step_gate shut");
      assert (!step_load || abort || start || ipatov_taken || product_busy || offset_loaded)
        else $error("krx_report: u_step_gate open with no start, abort, Ipatov capture or product step");
      assert (valid_load || valid_next == valid_state)
        else $error("krx_report: a word valid changes with u_valid_gate shut");
      assert (!valid_load || take || valid_state != '0)
        else $error("krx_report: u_valid_gate open with no take or valid set");
    end
  end

endmodule
