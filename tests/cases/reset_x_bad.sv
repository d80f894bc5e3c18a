// Stand-in top whose report valid has no reset, which the reset check must reject
module korcula_rrx (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        beat_valid,
  input  logic [95:0] beat_data,
  input  logic [9:0]  ipatov_index,
  input  logic [24:0] ipatov_amplitude,
  output logic [63:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [31:0] readback_data,
  output logic        readback_valid,
  input  logic        readback_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  assign report_data = '0;
  assign readback_data = '0;
  assign readback_valid = 1'b0;
  assign ring_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign scan_out = '0;

  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      report_valid <= report_ready;
    end
  end

endmodule
