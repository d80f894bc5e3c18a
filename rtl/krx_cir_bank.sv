// CIR bank: two-port 256x32 SRAM, port A reads, port B writes
module krx_cir_bank #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  // Tap 8q + j of segment s lies at address 64s + q
  if (TAPS > 32) begin : g_too_many_taps
    $error("krx_cir_bank: %0d taps a segment need more than the bank's 64 words a segment", TAPS);
  end

  // BIST port unused, masks open, DLY tied high as the datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Collision check
  // The two clock pins get their own taps up to 0.4 ns apart, and the SRAM
  // resolves no collision between its ports, so no address may be written and
  // read in one cycle or in two cycles in a row. The check also runs through
  // a reset, because the SRAM takes an access at a reset edge like any other,
  // and it waits for a known enable, which the first reset gives. Only the
  // check reads the last cycle's access, so synthesis drops its registers.
  logic       last_read;
  logic [7:0] last_read_address;
  logic       last_write;
  logic [7:0] last_write_address;

  always @(posedge clk) begin
    if (read_enable || write_enable) begin
      assert (!(read_enable && write_enable && read_address == write_address)
              && !(read_enable && last_write && read_address == last_write_address)
              && !(write_enable && last_read && write_address == last_read_address))
        else $error("cir_bank: an address is written and read less than two cycles apart");
    end
    last_read          <= read_enable;
    last_read_address  <= read_address;
    last_write         <= write_enable;
    last_write_address <= write_address;
  end

endmodule
