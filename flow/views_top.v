// Top level that wires every port of the block out, for the timing check of the views
module korcula_rrx_top (
  input         clk_core,
  input         clk_ring,
  input         rst_core_n,
  input         rst_ring_n,
  input         beat_valid,
  input  [95:0] beat_data,
  input  [9:0]  ipatov_index,
  input  [24:0] ipatov_amplitude,
  output [63:0] report_data,
  output        report_valid,
  input         report_ready,
  output [31:0] readback_data,
  output        readback_valid,
  input         readback_ready,
  input  [7:0]  ring_in_data,
  input         ring_in_valid,
  output [7:0]  ring_out_data,
  output        ring_out_valid,
  input         scan_en,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  korcula_rrx u_block (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .ipatov_index     (ipatov_index),
    .ipatov_amplitude (ipatov_amplitude),
    .report_data      (report_data),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .readback_data    (readback_data),
    .readback_valid   (readback_valid),
    .readback_ready   (readback_ready),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
