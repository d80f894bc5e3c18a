// First-path detector
// Each segment is read from the banks twice. Pass one squares two taps a
// cycle and keeps the peak and the noise sum, then the threshold is formed
// while pass two reads back from the peak's pair to taps 0 and 1 and keeps
// the lowest tap above it. Every compare of two words lands in flag
// registers as halves, and the peak, threshold and first path are updated
// from those flags a cycle later. The result is held until it is taken, and
// the next segment starts in the cycle after that.
module krx_detector #(
  parameter int NUM_TAPS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [2:0]   seg_count,
  input  logic [1:0]   noise_taps,
  input  logic [7:0]   peak_frac,
  input  logic [7:0]   noise_mult,
  output logic [7:0]   read_valid,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,
  output logic         result_valid,
  output logic [1:0]   result_segment,
  output logic         result_found,
  output logic [7:0]   result_first_path,
  output logic [7:0]   result_peak_index,
  output logic [31:0]  result_peak_power,
  input  logic         result_ready,
  output logic         done
);

  localparam logic [6:0] LAST_PAIR = 7'(NUM_TAPS / 2 - 1);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SCAN_END,
    PEAK,
    SEARCH,
    SEARCH_END,
    HOLD
  } phase_t;

  phase_t phase;
  logic [1:0] segment;
  logic next_segment;

  logic [6:0] issue_pair;
  logic [6:0] issue_next_pair;
  logic reading;
  logic issue_last;

  logic [2:0] in_flight;
  logic [1:0] arrival_group;
  logic captured_valid;
  logic squared_valid;
  logic power_valid;

  logic signed [15:0] tap_i [2];
  logic signed [15:0] tap_q [2];
  logic [13:0] high_square [2][2];
  logic [14:0] low_square [2][2];
  logic signed [15:0] cross_product [2][2];
  logic [31:0] power [2];

  logic [6:0] exit_pair;
  logic peak_valid;
  logic previous_valid;
  logic [2:0] odd_wins_halves;
  logic [2:0] even_halves;
  logic [2:0] odd_halves;
  logic [2:0] even_previous_halves;
  logic [2:0] odd_previous_halves;
  logic [7:0] peak_index;
  logic [31:0] peak_power;
  logic [36:0] noise_sum;
  logic noise_active;
  logic noise_ready;

  logic [31:0] work_low;
  logic [35:0] work_high;
  logic [7:0] multiplier;
  logic sum_valid;
  logic sum_of_peak;
  logic term_valid;
  logic term_of_peak;
  logic raise_valid;
  logic [2:0] raise_halves;
  logic [31:0] threshold;
  logic threshold_over;

  logic path_valid;
  logic [7:0] first_path;
  logic found;

  // Split compares
  // A compare of two 32-bit words is registered as high half greater, high
  // halves equal and low half greater, and the halves are combined a cycle
  // later. Synthesis builds a compare with slack as a ripple chain, which at
  // 32 bits fills the cycle on its own.
  function automatic logic [2:0] greater_halves(input logic [31:0] a, input logic [31:0] b);
    greater_halves = {a[31:16] > b[31:16], a[31:16] == b[31:16], a[15:0] > b[15:0]};
  endfunction

  function automatic logic greater(input logic [2:0] halves);
    greater = halves[2] || (halves[1] && halves[0]);
  endfunction

  // Sequencing
  // A taken result starts the next segment through a register, so that the
  // report's ready reaches no read or clock gate in the same cycle.
  logic take;
  logic last_segment;
  logic launch_scan;
  logic launch_search;
  logic scan_exit;
  logic search_exit;

  assign take = (phase == HOLD) && result_ready;
  assign last_segment = ({1'b0, segment} + 3'd1) == seg_count;
  assign launch_scan = ((phase == IDLE) && start) || next_segment;
  assign launch_search = phase == PEAK;
  assign scan_exit = power_valid && (phase == SCAN);
  assign search_exit = power_valid && (phase == SEARCH);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: if (start) phase <= SCAN;
        SCAN: if (scan_exit && exit_pair == LAST_PAIR) phase <= SCAN_END;
        SCAN_END: phase <= PEAK;
        PEAK: phase <= SEARCH;
        SEARCH: if (search_exit && exit_pair == 7'd0) phase <= SEARCH_END;
        SEARCH_END: phase <= HOLD;
        HOLD: if (take) phase <= last_segment ? IDLE : SCAN;
        default: phase <= IDLE;
      endcase
    end
  end

  logic segment_clk;

  krx_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (launch_scan),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment <= (phase == IDLE) ? 2'd0 : segment + 2'd1;
  end

  // Bank reads
  // Pass one walks the pairs upward and pass two walks down from the peak's
  // pair, so the bank pair rotates by two banks either way.
  logic read_clk;

  assign reading = |read_valid;
  assign issue_last = (phase == SEARCH) ? (issue_pair == 7'd0) : (issue_pair == LAST_PAIR);
  assign issue_next_pair = (phase == SEARCH) ? issue_pair - 7'd1 : issue_pair + 7'd1;

  krx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || abort || launch_scan || launch_search || reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || abort) begin
      read_valid <= 8'd0;
      read_address <= 8'd0;
    end else if (launch_scan) begin
      read_valid <= 8'b0000_0011;
      read_address <= {(phase == IDLE) ? 2'd0 : segment + 2'd1, 6'd0};
    end else if (launch_search) begin
      read_valid <= 8'b0000_0011 << {peak_index[2:1], 1'b0};
      read_address <= {segment, 1'b0, peak_index[7:3]};
    end else if (issue_last) begin
      read_valid <= 8'd0;
      read_address <= 8'd0;
    end else if (phase == SEARCH) begin
      read_valid <= {read_valid[1:0], read_valid[7:2]};
      read_address <= {segment, 1'b0, issue_next_pair[6:2]};
    end else begin
      read_valid <= {read_valid[5:0], read_valid[7:6]};
      read_address <= {segment, 1'b0, issue_next_pair[6:2]};
    end
  end

  always_ff @(posedge read_clk) begin
    if (launch_scan) begin
      issue_pair <= 7'd0;
    end else if (launch_search) begin
      issue_pair <= peak_index[7:1];
    end else begin
      issue_pair <= issue_next_pair;
    end
  end

  // Pipeline valids
  logic pipe_clk;

  krx_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (!rst_n || abort || reading || (|in_flight)
                  || captured_valid || squared_valid || power_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n || abort) begin
      in_flight <= 3'd0;
      captured_valid <= 1'b0;
      squared_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      in_flight <= {in_flight[1:0], reading};
      captured_valid <= in_flight[2];
      squared_valid <= captured_valid;
      power_valid <= squared_valid;
    end
  end

  // Read data capture
  // The arriving pair's bank group follows the issue order, three cycles late.
  logic group_clk;

  krx_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (launch_scan || launch_search || in_flight[2]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (launch_scan) begin
      arrival_group <= 2'd0;
    end else if (launch_search) begin
      arrival_group <= peak_index[2:1];
    end else if (phase == SEARCH) begin
      arrival_group <= arrival_group - 2'd1;
    end else begin
      arrival_group <= arrival_group + 2'd1;
    end
  end

  logic capture_clk;
  logic [63:0] arriving_pair;

  assign arriving_pair = read_data[64 * arrival_group +: 64];

  krx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_flight[2]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tap_i[0] <= arriving_pair[31:16];
    tap_q[0] <= arriving_pair[15:0];
    tap_i[1] <= arriving_pair[63:48];
    tap_q[1] <= arriving_pair[47:32];
  end

  // Squares
  // Each value is split into a signed high byte and an unsigned low byte, and
  // only the byte products are formed here, index 0 for I and 1 for Q. The
  // power stage adds (high << 16) + (cross << 9) + low for both. The cross
  // product lies within -128 x 255 and 127 x 255, so 16 bits hold it, and bit
  // 1 of a square is always zero, so it is not stored.
  logic square_clk;
  logic signed [15:0] component [2][2];
  logic [14:0] high_full [2][2];
  logic [15:0] low_full [2][2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      component[t][0] = tap_i[t];
      component[t][1] = tap_q[t];
    end
  end

  krx_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 2; c++) begin
        high_full[t][c] = 15'($signed(component[t][c][15:8]) * $signed(component[t][c][15:8]));
        low_full[t][c] = component[t][c][7:0] * component[t][c][7:0];
      end
    end
  end

  always_ff @(posedge square_clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 2; c++) begin
        high_square[t][c] <= {high_full[t][c][14:2], high_full[t][c][0]};
        low_square[t][c] <= {low_full[t][c][15:2], low_full[t][c][0]};
        cross_product[t][c] <= $signed(component[t][c][15:8]) * $signed({1'b0, component[t][c][7:0]});
      end
    end
  end

  logic power_clk;

  krx_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (squared_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    for (int t = 0; t < 2; t++) begin
      power[t] <= {1'b0, high_square[t][0][13:1], 1'b0, high_square[t][0][0],
                   low_square[t][0][14:1], 1'b0, low_square[t][0][0]}
                + {1'b0, high_square[t][1][13:1], 1'b0, high_square[t][1][0],
                   low_square[t][1][14:1], 1'b0, low_square[t][1][0]}
                + {{7{cross_product[t][0][15]}}, cross_product[t][0], 9'd0}
                + {{7{cross_product[t][1][15]}}, cross_product[t][1], 9'd0};
    end
  end

  // Exit pair count
  logic exit_clk;

  krx_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (launch_scan || launch_search || power_valid),
    .test_enable (scan_en),
    .gated_clk   (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    if (launch_scan) begin
      exit_pair <= 7'd0;
    end else if (launch_search) begin
      exit_pair <= peak_index[7:1];
    end else if (phase == SEARCH) begin
      exit_pair <= exit_pair - 7'd1;
    end else begin
      exit_pair <= exit_pair + 7'd1;
    end
  end

  // Work registers
  // During the scan they hold the previous pair's powers for the peak
  // update. After it they take the threshold's two nibble products, the low
  // one without its bottom four bits, which fall below every term, and then
  // their sum in the high one.
  logic work_clk;
  logic product_start;

  assign product_start = (phase == SCAN_END) || (term_valid && !term_of_peak);

  krx_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (scan_exit || product_start || sum_valid),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (scan_exit) begin
      work_low <= power[0];
      work_high <= {4'd0, power[1]};
    end else if (product_start) begin
      work_low <= 32'((36'(noise_sum[31:0]) * multiplier[3:0]) >> 4);
      work_high <= noise_sum[31:0] * multiplier[7:4];
      sum_of_peak <= term_valid;
    end else begin
      work_high <= {4'd0, work_low} + work_high;
      term_of_peak <= sum_of_peak;
    end
  end

  // Peak
  // A pair's larger power is compared with the peak held before the
  // previous pair and with the previous pair's larger power, and it replaces
  // the peak when it lies above both. Neither compare waits for the previous
  // pair's update. The even tap wins a tie within the pair and the held peak
  // wins a tie with a later pair. The peak starts at zero, which the first
  // pair replaces unless both its taps are zero.
  logic peak_even;
  logic above_peak;
  logic above_previous;
  logic peak_update;
  logic [31:0] previous_max;
  logic peak_clk;

  assign peak_even = !greater(odd_wins_halves);
  assign above_peak = greater(peak_even ? even_halves : odd_halves);
  assign above_previous = greater(peak_even ? even_previous_halves : odd_previous_halves);
  assign peak_update = peak_valid && above_peak && (above_previous || !previous_valid);
  assign previous_max = peak_even ? work_low : work_high[31:0];

  // Pass one compares with the peak and pass two, through the same
  // comparators, with the threshold.
  logic [31:0] level;
  logic [2:0] even_level_halves;
  logic [2:0] odd_level_halves;
  logic [2:0] threshold_mask;
  logic odd_allowed;

  assign level = (phase == SEARCH) ? threshold : peak_power;
  assign even_level_halves = greater_halves(power[0], level);
  assign odd_level_halves = greater_halves(power[1], level);
  assign threshold_mask = threshold_over ? 3'b001 : 3'b111;
  assign odd_allowed = !((exit_pair == peak_index[7:1]) && !peak_index[0]);

  always_ff @(posedge exit_clk) begin
    if (phase == SEARCH) begin
      even_halves <= even_level_halves & threshold_mask;
      odd_halves <= odd_level_halves & threshold_mask & {3{odd_allowed}};
    end else begin
      odd_wins_halves <= greater_halves(power[1], power[0]);
      even_halves <= even_level_halves;
      odd_halves <= odd_level_halves;
      even_previous_halves <= greater_halves(power[0], previous_max);
      odd_previous_halves <= greater_halves(power[1], previous_max);
    end
  end

  krx_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (launch_scan || peak_update),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (launch_scan) begin
      peak_power <= 32'd0;
      peak_index <= 8'd0;
    end else begin
      peak_power <= peak_even ? work_low : work_high[31:0];
      peak_index <= {exit_pair - 7'd1, !peak_even};
    end
  end

  // Noise floor
  // Once its pairs are summed, the noise sum is shifted down to the noise
  // floor, and after the noise term's product it takes the peak power. It is
  // then the multiplicand of both terms, and the multiplier register follows
  // it from M to F.
  logic [6:0] noise_pairs;
  logic [31:0] noise_floor;
  logic noise_add;
  logic noise_last;
  logic load_peak;
  logic noise_clk;

  always_comb begin
    case (noise_taps)
      2'd0: noise_pairs = 7'd4;
      2'd1: noise_pairs = 7'd8;
      default: noise_pairs = 7'd16;
    endcase
  end

  always_comb begin
    case (noise_taps)
      2'd0: noise_floor = noise_sum[34:3];
      2'd1: noise_floor = noise_sum[35:4];
      default: noise_floor = noise_sum[36:5];
    endcase
  end

  assign noise_add = scan_exit && noise_active;
  assign noise_last = exit_pair == noise_pairs - 7'd1;
  assign load_peak = sum_valid && !sum_of_peak;

  krx_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (launch_scan || noise_add || noise_ready || load_peak),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (noise_add) begin
      noise_sum <= noise_sum + 37'(power[0]) + 37'(power[1]);
    end else if (launch_scan) begin
      noise_sum <= 37'd0;
      multiplier <= noise_mult;
    end else if (noise_ready) begin
      noise_sum <= 37'(noise_floor);
    end else begin
      noise_sum <= 37'(peak_power);
      multiplier <= peak_frac;
    end
  end

  // Threshold
  // The noise term is formed in the last scan cycle and the peak term right
  // after it. The peak term is compared with the noise term in one cycle and
  // replaces it in the next, all before the first pass-two power arrives. A
  // threshold at or above 2^32 lies above every power, so only its low word
  // and a flag for the rest are kept.
  logic threshold_raise;
  logic threshold_clk;

  assign threshold_raise = raise_valid && greater(raise_halves);

  always_ff @(posedge clk) begin
    raise_halves <= greater_halves(work_high[35:4], threshold) & threshold_mask;
  end

  krx_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((term_valid && !term_of_peak) || threshold_raise),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (threshold_raise) begin
      threshold <= work_high[35:4];
      threshold_over <= 1'b0;
    end else begin
      threshold <= work_high[31:0];
      threshold_over <= work_high[35:32] != 4'd0;
    end
  end

  // Backward search
  // Tap kmax + 1 shares the first pair when kmax is even and is left out.
  logic even_hit;
  logic odd_hit;
  logic path_clk;

  assign even_hit = greater(even_halves);
  assign odd_hit = greater(odd_halves);

  krx_clock_gate u_path_gate (
    .clk         (clk),
    .enable      (launch_search || (path_valid && (even_hit || odd_hit))),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  always_ff @(posedge path_clk) begin
    if (launch_search) begin
      first_path <= peak_index;
      found <= 1'b0;
    end else begin
      first_path <= {exit_pair + 7'd1, !even_hit};
      found <= 1'b1;
    end
  end

  // Stage valids
  // The flags of every stage share one gate. Each flag is set by a pass's
  // powers, a launch, a taken result or a flag before it, and clears itself,
  // so the gate opens for those and while any flag is set.
  logic [9:0] valid_state;
  logic [9:0] valid_next;
  logic valid_load;
  logic valid_clk;

  assign valid_state = {peak_valid, previous_valid, path_valid, noise_active, noise_ready,
                        sum_valid, term_valid, raise_valid, next_segment, done};
  assign valid_load = !rst_n || power_valid || launch_scan || take || (|valid_state);

  always_comb begin
    if (!rst_n || abort) begin
      valid_next = '0;
    end else begin
      valid_next = {scan_exit, peak_valid, search_exit,
                    launch_scan || (noise_active && !(scan_exit && noise_last)), noise_add && noise_last,
                    product_start, sum_valid, term_valid && term_of_peak,
                    take && !last_segment, take && last_segment};
    end
  end

  krx_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_load),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    {peak_valid, previous_valid, path_valid, noise_active, noise_ready,
     sum_valid, term_valid, raise_valid, next_segment, done} <= valid_next;
  end

  // Gate checks
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (valid_load || valid_next == valid_state)
        else $error("krx_detector: a stage valid changes with u_valid_gate shut");
      assert (!valid_load || power_valid || launch_scan || take || valid_state != '0)
        else $error("krx_detector: u_valid_gate open with no power, launch, take or valid set");
    end
  end

  // Result
  assign result_valid = phase == HOLD;
  assign result_segment = segment;
  assign result_found = found;
  assign result_first_path = first_path;
  assign result_peak_index = peak_index;
  assign result_peak_power = peak_power;

endmodule
