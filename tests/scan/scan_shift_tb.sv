// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_BITS = 256;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [63:0] report_data;
  logic report_valid;
  logic [31:0] readback_data;
  logic readback_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  // Both clocks run in phase at the shift period
  always #(PERIOD_NS / 2) clk = ~clk;

  korcula_rrx dut (
    .clk_core         (clk),
    .clk_ring         (clk),
    .rst_core_n       (1'b1),
    .rst_ring_n       (1'b1),
    .beat_valid       (1'b0),
    .beat_data        (96'd0),
    .ipatov_index     (10'd0),
    .ipatov_amplitude (25'd0),
    .report_data      (report_data),
    .report_valid     (report_valid),
    .report_ready     (1'b0),
    .readback_data    (readback_data),
    .readback_valid   (readback_valid),
    .readback_ready   (1'b0),
    .ring_in_data     (8'd0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  int longest;
  logic pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'hace1_0001 + 32'h0101_0101 * chain;
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);

      // Compare what left each chain before this edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d bit %0d: expected %b, got %b", chain, cycle - length[chain],
                       pattern[chain][cycle - length[chain]], scan_out[chain]);
            end
          end
        end
      end

      // Next bit of each chain's pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        pattern[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] != EXTRA_BITS) begin
        $error("chain %0d does not shift", chain);
      end
    end
    $display("scan shift finished");
    $finish;
  end

endmodule
