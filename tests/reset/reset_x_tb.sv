// Four-state check that no control output is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 7.011;
  localparam real RING_NS = 26.04;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] report_data;
  logic report_valid;
  logic [31:0] readback_data;
  logic readback_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [8:0] scan_out;

  always #(CORE_NS / 2) clk_core = ~clk_core;

  initial begin
    #(RING_NS / 3);
    forever #(RING_NS / 2) clk_ring = ~clk_ring;
  end

  // Every input is held at a known idle value, as the chip does
  korcula_rrx dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .beat_valid       (1'b0),
    .beat_data        (96'd0),
    .ipatov_index     (10'd0),
    .ipatov_amplitude (25'd0),
    .report_data      (report_data),
    .report_valid     (report_valid),
    .report_ready     (1'b1),
    .readback_data    (readback_data),
    .readback_valid   (readback_valid),
    .readback_ready   (1'b1),
    .ring_in_data     (8'd0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  int unknown;

  initial begin
    unknown = 0;
    repeat (RESET_CYCLES) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;

    // One cycle for the registered core reset, then every cycle is watched
    @(posedge clk_core);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      if ($isunknown({report_valid, readback_valid, ring_out_valid})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("cycle %0d: report_valid %b readback_valid %b ring_out_valid %b", cycle, report_valid,
                   readback_valid, ring_out_valid);
        end
      end
    end

    if (unknown != 0) begin
      $error("a control output was unknown in %0d of %0d cycles after reset", unknown, WATCH_CYCLES);
    end
    $display("reset check finished: %0d cycles watched, %0d with an unknown control output", WATCH_CYCLES, unknown);
    $finish;
  end

endmodule
