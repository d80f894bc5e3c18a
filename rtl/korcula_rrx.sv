// Korcula-RRX: STS ranging receiver baseband. The beat port feeds eight tap
// slices, one per chip phase, which correlate the beats with the AES polarity
// sequence and accumulate each segment's CIR into their banks. The detector
// then finds each segment's first path, and the report unit checks it against
// the Ipatov result. The ring interface on clk_ring holds the registers.
module korcula_rrx #(
  parameter int NUM_TAPS = 96
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         beat_valid,
  input  logic [95:0]  beat_data,

  input  logic [9:0]   ipatov_index,
  input  logic [24:0]  ipatov_amplitude,

  output logic [63:0]  report_data,
  output logic         report_valid,
  input  logic         report_ready,

  output logic [31:0]  readback_data,
  output logic         readback_valid,
  input  logic         readback_ready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int TAPS = NUM_TAPS / 8;

  // Taps are built in groups of eight, one tap of each group a slice
  if (NUM_TAPS % 8 != 0) begin : g_taps_not_grouped
    $error("korcula_rrx: NUM_TAPS %0d is not a multiple of eight", NUM_TAPS);
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset register
  logic core_rst_n;

  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  // The registered reset lags the pin by a cycle, so the beat valid is cut
  // by the pin itself to accept nothing from the first low sample on.
  logic beat_valid_live;

  assign beat_valid_live = beat_valid & rst_core_n;

  // Ring registers
  logic [127:0] ring_key;
  logic [95:0]  ring_seed;
  logic [31:0]  ring_counter;
  logic [2:0]   ring_seg_count;
  logic [5:0]   ring_seg_len;
  logic [1:0]   ring_noise_taps;
  logic [7:0]   ring_peak_frac;
  logic [7:0]   ring_noise_mult;
  logic [7:0]   ring_index_tol;
  logic [7:0]   ring_amp_ratio;
  logic [1:0]   ring_readback_seg;
  logic [9:0]   ring_win_start;
  logic [5:0]   ring_amp_shift;

  // Crossings
  logic         command_request;
  logic [1:0]   command_code;
  logic         command_acknowledge;
  logic         core_ready;
  logic         status_request;
  logic [6:0]   status_word;
  logic         status_acknowledge;

  krx_ring_if #(
    .NUM_TAPS (NUM_TAPS)
  ) u_ring_if (
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_n),
    .scan_en             (scan_en),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .command_request     (command_request),
    .command_code        (command_code),
    .command_acknowledge (command_acknowledge),
    .core_ready          (core_ready),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_acknowledge  (status_acknowledge),
    .key                 (ring_key),
    .seed                (ring_seed),
    .counter             (ring_counter),
    .seg_count           (ring_seg_count),
    .seg_len             (ring_seg_len),
    .noise_taps          (ring_noise_taps),
    .peak_frac           (ring_peak_frac),
    .noise_mult          (ring_noise_mult),
    .index_tol           (ring_index_tol),
    .amp_ratio           (ring_amp_ratio),
    .readback_seg        (ring_readback_seg),
    .win_start           (ring_win_start),
    .amp_shift           (ring_amp_shift)
  );

  // Measurement control
  logic         start;
  logic         abort;
  logic         detect_start;
  logic         readback_start;
  logic [2:0]   seg_count;
  logic [5:0]   seg_len;
  logic [1:0]   noise_taps;
  logic [7:0]   peak_frac;
  logic [7:0]   noise_mult;
  logic [7:0]   index_tol;
  logic [7:0]   amp_ratio;
  logic [5:0]   amp_shift;
  logic [9:0]   win_start;
  logic [1:0]   readback_segment;
  logic         last_beat;
  logic         drain_done;
  logic         detect_done;
  logic         verdict_taken;
  logic         verdict_pass;
  logic         verdict_underrun;
  logic         readback_busy;

  krx_core_ctrl u_core_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .command_request     (command_request),
    .command_code        (command_code),
    .command_acknowledge (command_acknowledge),
    .core_ready          (core_ready),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_acknowledge  (status_acknowledge),
    .ring_seg_count      (ring_seg_count),
    .ring_seg_len        (ring_seg_len),
    .ring_noise_taps     (ring_noise_taps),
    .ring_peak_frac      (ring_peak_frac),
    .ring_noise_mult     (ring_noise_mult),
    .ring_index_tol      (ring_index_tol),
    .ring_amp_ratio      (ring_amp_ratio),
    .ring_readback_seg   (ring_readback_seg),
    .ring_win_start      (ring_win_start),
    .ring_amp_shift      (ring_amp_shift),
    .start               (start),
    .abort               (abort),
    .detect_start        (detect_start),
    .readback_start      (readback_start),
    .seg_count           (seg_count),
    .seg_len             (seg_len),
    .noise_taps          (noise_taps),
    .peak_frac           (peak_frac),
    .noise_mult          (noise_mult),
    .index_tol           (index_tol),
    .amp_ratio           (amp_ratio),
    .amp_shift           (amp_shift),
    .win_start           (win_start),
    .readback_segment    (readback_segment),
    .last_beat           (last_beat),
    .drain_done          (drain_done),
    .detect_done         (detect_done),
    .verdict_taken       (verdict_taken),
    .verdict_pass        (verdict_pass),
    .verdict_underrun    (verdict_underrun),
    .readback_busy       (readback_busy)
  );

  // Polarity sequence
  logic pol_ready;
  logic pol_negative;
  logic pol_take;

  krx_sts_gen u_sts_gen (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .abort        (abort),
    .key          (ring_key),
    .seed         (ring_seed),
    .counter      (ring_counter),
    .pol_ready    (pol_ready),
    .pol_negative (pol_negative),
    .pol_take     (pol_take)
  );

  // Beat port and broadcast
  logic         bc_valid;
  logic [95:0]  bc_data;
  logic         bc_negative;
  logic         bc_dead;
  logic         bc_first;
  logic         flush_valid;
  logic [4:0]   flush_tap;
  logic [TAPS-1:0] flush_select;
  logic         flush_write;
  logic [1:0]   flush_segment;
  logic         underrun;
  logic [9:0]   held_ipatov_index;
  logic [24:0]  held_ipatov_amplitude;
  logic         ipatov_taken;

  krx_ingress #(
    .NUM_TAPS (NUM_TAPS)
  ) u_ingress (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pin_beat_valid       (beat_valid_live),
    .pin_beat_data        (beat_data),
    .pin_ipatov_index     (ipatov_index),
    .pin_ipatov_amplitude (ipatov_amplitude),
    .start                (start),
    .abort                (abort),
    .seg_count            (seg_count),
    .seg_len              (seg_len),
    .pol_ready            (pol_ready),
    .pol_negative         (pol_negative),
    .pol_take             (pol_take),
    .beat_valid           (bc_valid),
    .beat_dead            (bc_dead),
    .beat_data            (bc_data),
    .beat_negative        (bc_negative),
    .beat_first           (bc_first),
    .flush_valid          (flush_valid),
    .flush_tap            (flush_tap),
    .flush_select         (flush_select),
    .flush_write          (flush_write),
    .flush_segment        (flush_segment),
    .underrun             (underrun),
    .last_beat            (last_beat),
    .drain_done           (drain_done),
    .ipatov_index         (held_ipatov_index),
    .ipatov_amplitude     (held_ipatov_amplitude),
    .ipatov_taken         (ipatov_taken)
  );

  // Bank readers
  logic [7:0]   detector_read_valid;
  logic [7:0]   detector_read_address;
  logic [7:0]   readback_read_valid;
  logic [7:0]   readback_read_address;
  logic [7:0]   bank_read_valid;
  logic [7:0]   bank_read_address;
  logic [255:0] bank_read_data;
  logic [7:0][3:0] slice_clipped;
  logic [3:0]   segment_clipped;

  // Only one reader is active at a time, and an idle one drives zeros
  assign bank_read_valid = detector_read_valid | readback_read_valid;
  assign bank_read_address = detector_read_address | readback_read_address;

  // Tap slices, one per chip phase
  for (genvar phase = 0; phase < 8; phase++) begin : gen_phase
    krx_tap_slice #(
      .TAPS  (TAPS),
      .PHASE (phase)
    ) u_slice (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .clear         (start),
      .beat_valid    (bc_valid),
      .beat_sample   (bc_data[12*phase +: 12]),
      .beat_negative (bc_negative),
      .beat_dead     (bc_dead),
      .beat_first    (bc_first),
      .flush_valid   (flush_valid),
      .flush_tap     (flush_tap),
      .flush_select  (flush_select),
      .flush_write   (flush_write),
      .flush_segment (flush_segment),
      .read_valid    (bank_read_valid[phase]),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[32*phase +: 32]),
      .clipped       (slice_clipped[phase])
    );
  end

  // Clip flags of each segment over the eight phases
  always_comb begin
    segment_clipped = '0;
    for (int phase = 0; phase < 8; phase++) begin
      segment_clipped = segment_clipped | slice_clipped[phase];
    end
  end

  // First-path detector
  logic         result_valid;
  logic [1:0]   result_segment;
  logic         result_found;
  logic [7:0]   result_first_path;
  logic [7:0]   result_peak_index;
  logic [31:0]  result_peak_power;
  logic         result_ready;

  krx_detector #(
    .NUM_TAPS (NUM_TAPS)
  ) u_detector (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (detect_start),
    .abort             (abort),
    .seg_count         (seg_count),
    .noise_taps        (noise_taps),
    .peak_frac         (peak_frac),
    .noise_mult        (noise_mult),
    .read_valid        (detector_read_valid),
    .read_address      (detector_read_address),
    .read_data         (bank_read_data),
    .result_valid      (result_valid),
    .result_segment    (result_segment),
    .result_found      (result_found),
    .result_first_path (result_first_path),
    .result_peak_index (result_peak_index),
    .result_peak_power (result_peak_power),
    .result_ready      (result_ready),
    .done              (detect_done)
  );

  // Report port
  krx_report u_report (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .abort             (abort),
    .seg_count         (seg_count),
    .index_tol         (index_tol),
    .amp_ratio         (amp_ratio),
    .amp_shift         (amp_shift),
    .win_start         (win_start),
    .ipatov_index      (held_ipatov_index),
    .ipatov_amplitude  (held_ipatov_amplitude),
    .ipatov_taken      (ipatov_taken),
    .underrun          (underrun),
    .result_valid      (result_valid),
    .result_segment    (result_segment),
    .result_found      (result_found),
    .result_first_path (result_first_path),
    .result_peak_index (result_peak_index),
    .result_peak_power (result_peak_power),
    .segment_clipped   (segment_clipped),
    .result_ready      (result_ready),
    .report_data       (report_data),
    .report_valid      (report_valid),
    .report_ready      (report_ready),
    .verdict_taken     (verdict_taken),
    .verdict_pass      (verdict_pass),
    .verdict_underrun  (verdict_underrun)
  );

  // Readback port
  krx_readback #(
    .NUM_TAPS (NUM_TAPS)
  ) u_readback (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (readback_start),
    .segment        (readback_segment),
    .read_valid     (readback_read_valid),
    .read_address   (readback_read_address),
    .read_data      (bank_read_data),
    .readback_data  (readback_data),
    .readback_valid (readback_valid),
    .readback_ready (readback_ready),
    .busy           (readback_busy)
  );

endmodule
